Niamey-SIC integration
======================

Niamey-SIC is delivered as one hard block, ``niamey``, for a chip built in ASAP7. The block is an always-on top on
``VDD`` that holds eight placements of one hardened channel partition, ``niamey_chan``, on the switched supply
``VDD_SNS``. The partitions stand in two rows of four on either side of a horizontal spine, which carries the top's
logic, and a west column holds the transmit reference, register and power-control ports and the power store's two
SRAMs. The top's GDS contains the partition's layout in each of its eight places, so the block is complete at
``niamey``. The partition is delivered with its own views as well. Its ports are used only by the top.

Outline and placements
----------------------

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Routing layers
   * - ``niamey``
     - 676.944 um
     - 644.760 um
     - 436,466 um²
     - signals up to M7, supply straps up to M9
   * - ``niamey_chan``
     - 144.720 um
     - 289.440 um
     - 41,888 um²
     - signals on M1 to M5, supplies on M1, M2, M5 and M6

The partitions' inner edges face the spine, so the north row is placed R0 and the south row MX. Their origins lie on
a 0.192 um grid, which keeps the partitions' pins on the top's routing tracks. The channels between partitions are
11.952 um wide, and the spine between the two rows is 49.824 um high.

.. list-table:: Partition placements in the routed top, run 019
   :header-rows: 1

   * - Instance
     - Channel
     - Lower left corner (um)
     - Orientation
   * - ``u_chan0`` to ``u_chan3``
     - 0 to 3, north row, west to east
     - (49.920, 347.136), (206.592, 347.136), (363.264, 347.136), (519.936, 347.136)
     - R0
   * - ``u_chan4`` to ``u_chan7``
     - 4 to 7, south row, west to east
     - (49.920, 7.872), (206.592, 7.872), (363.264, 7.872), (519.936, 7.872)
     - MX

*Niamey-SIC floorplan and clocking* derives these sizes in its sections *Partition outline* and *Top die*.

Pins
----

The block has 796 signal pins and three supply nets. Each cell input and its ``tready`` stand within the span of
their own partition on the north or south edge. The residuals leave on the east edge and everything else on the west
edge, both between the middles of the two rows (152.6 to 491.8 um).

.. list-table:: Signal pins of ``niamey``, as placed in the routed top of run 019
   :header-rows: 1
   :widths: 10 8 40 10 32

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - North
     - M3
     - ``cell_in0_*`` to ``cell_in3_*``, 36 each
     - 144
     - x 85.5 to 98.0, 242.2 to 254.6, 398.9 to 411.2 and 555.5 to 567.2
   * - South
     - M3
     - ``cell_in4_*`` to ``cell_in7_*``, 36 each
     - 144
     - as the north edge, channel c+4 under channel c
   * - East
     - M4
     - ``res_out0_*`` to ``res_out7_*``, 35 each
     - 280
     - y 152.6 to 491.8
   * - West
     - M4
     - ``txref_*`` (43), ``s_axil_*`` (106), ``axil_phase``, ``rst_n``, ``sns_iso_en``, ``sns_pgood``,
       ``sns_iso_ack``, ``scan_en``, ``scan_in`` and ``scan_out`` (36 each)
     - 227
     - y 152.6 to 491.8
   * - West
     - M4
     - ``clk``
     - 1
     - y 4.0, at the southwest corner

The supply pins are straps on M9, 1.6 um wide and the full height of the die, given here by their centres in
release 1.2: 14 of ``VDD_SNS`` (at 19.2 um from each 50 um column's start), 29 of ``VDD`` (at 11.6 and 25 um
from each column's start, and one at 200.036 um) and 29 of ``VSS`` (at 4 and 46 um from each column's start, one
more at 515.316 um and a 0.8 um strap at 666.356 um by the east edge). The block has no pads of its own. The
package fixes the bump map on a 50 um grid from the die's origin: a supply bump at the centre of each grid square,
``VDD_SNS`` over a partition and ``VDD`` over the spine and the west column, and a ``VSS`` bump at each corner of the
grid. A bump stands only where its 16 um pad lies on the die, and none stands over the channels, the edge strips or
the east channel. Sign-off feeds each bump on every M9 strap of its net under its pad, at five points over
the 16 um of the pad. *Niamey-SIC floorplan and clocking*, section *Top power grid*, describes the grid below the straps.

.. list-table:: Bumps on the die
   :header-rows: 1

   * - Net
     - Bumps
     - Where
   * - ``VDD``
     - 25
     - the west column (x = 25 um) and the spine (y = 325 um)
   * - ``VDD_SNS``
     - 144
     - over the partitions, 18 over each
   * - ``VSS``
     - 156
     - at the grid's corners from x = 50 to 650 um and y = 50 to 600 um

Within a partition, the signal pins are on M5: the 36 pins of the cell stream on the outer edge and the other 272 on
the inner edge, with ``clk`` 61.4 um from the inner edge's west end. The partition's supply pins are 54 M6 straps of
``VDD`` and of ``VSS`` across its full width, every 5.4 um, which the top's M7 straps join from above. The
partition's ``VDD`` is ``VDD_SNS`` at the top.

Supplies
--------

.. list-table:: Supplies
   :header-rows: 1

   * - Net
     - Voltage
     - Feeds
     - Power at the peak
   * - ``VDD``
     - 0.7 V, always on
     - the top's own cells and the power store's SRAMs
     - 38.0 mW (run 019)
   * - ``VDD_SNS``
     - 0.7 V, switched off outside the block
     - the eight partitions
     - 548.1 mW (eight times 68.51 mW, run 019)
   * - ``VSS``
     - 0 V
     - both
     -

Both rails are at the same voltage, so no level shifter is needed. The block has no power switch, because the radio
unit's power manager switches ``VDD_SNS``. *Niamey-SIC power* gives the peak windows, the power and the static drop
of each rail at both levels, and what these estimates rest on.

Clocks
------

``clk`` is the core clock, 1.0625 GHz (941 ps), entering at the southwest corner where the radio's clock generator
is. The AXI4-Lite port runs on ``clk_axil``, which the block derives from ``clk`` by a clock gate that passes every
second pulse. ``clk_axil`` is not a port. Its rising edges fall on those of ``clk``, and the master aligns itself by
``axil_phase``, which is 1 in the core cycle before each rising edge of ``clk_axil`` and must be read again after
every reset. In scan shift the registers shift on ``clk`` at 100 MHz with ``scan_en`` high.

Every port budget counts from the mean arrival of ``clk`` at the block's registers, not from the ``clk`` pin. The
block's neighbours must therefore see their clock delayed by the block's insertion delay at each corner, within the
block's skew. *Niamey-SIC interface*, section *Port timing*, gives the port budgets, and the insertion delay that
the neighbours must match at each corner comes with the hand-off constraints, as that section says.

.. list-table:: Clock latency at the reference register, from the hand-off constraints of run 019 (ps, early / late)
   :header-rows: 1

   * - Level and mode
     - Clock
     - SS
     - TT
     - FF
   * - ``niamey``, ``func``
     - ``clk``
     - 492.0 / 562.7
     - 386.4 / 440.3
     - 331.0 / 375.6
   * - ``niamey``, ``func``
     - ``clk_axil``
     - 476.1 / 550.4
     - 370.1 / 425.5
     - 313.6 / 358.9
   * - ``niamey``, ``scan_shift``
     - ``clk``
     - 486.0 / 555.4
     - 384.3 / 437.4
     - 330.2 / 375.3
   * - ``niamey_chan``, ``func``
     - ``clk``
     - 211.5 / 247.1
     - 162.0 / 188.7
     - 138.0 / 159.2

The early and late figures are the reference register's early and late arrival under the constraints'
on-chip-variation derates, as the hand-off constraints' generator reads them. ``clk_axil`` also has its divider gate's
latency (350.1 / 398.6 ps at SS), which the constraints take off a delay against ``clk_axil``, since the timer adds
it to the generated clock itself. The partition's figures serve only its use alone; inside ``niamey`` the top
balances its own tree to them.

Reset and power
---------------

``rst_n`` is asserted asynchronously and released through a two-flop synchroniser in the top. It must be held low
for at least 16 ``clk`` cycles. Every ready, ``s_axil_bvalid`` and ``s_axil_rvalid`` fall as it falls, through the
synchroniser's asynchronous clear and a gate at each port, and the other outputs take their reset values within two
cycles of its fall. The delay from ``rst_n`` to those gates is not timed. The partitions have their own synchronous
reset from the power sequencer, which the integrator does not drive.

``sns_iso_en`` and ``sns_pgood`` come from the radio unit's power manager as asynchronous levels, and
``sns_iso_ack`` goes back to it as a level that it must synchronise itself. The wires of ``rst_n``, ``sns_iso_en``,
``sns_pgood`` and ``sns_iso_ack`` are bounded to one core period between the pin and their first or last register,
and they have no hold check. *Niamey-SIC power*, section *Power sequence*, gives the sequence, its times and what
the power manager must guarantee.

Registers
---------

The register map, its access rules and the outcome where requests meet are in *Niamey-SIC interface*, section
*Registers*.

Changes in release 1.4
----------------------

Release 1.4 lays release 1.3's top out again with a flow whose clock meets the flat block's skew target at SS
(*Niamey-SIC floorplan and clocking*, section *Top routing and ECO*). Its RTL, pins, outline, supplies, grid,
register map, ``ID`` and behaviour are release 1.3's; the top's GDS, LEF, netlist, views and SPEF are new. The
partition is release 1.0's, GDS and views unchanged.

Changes in release 1.3
----------------------

Release 1.3 mends two faults of release 1.2's top, each with a case of the top-level testbench that failed before
the mend (*Niamey-SIC verification*). Its pins, outline, supplies, grid, register map and ``ID`` are release 1.2's,
and the top is laid out in full from the RTL. The partition is release 1.0's, GDS and views unchanged.

.. list-table:: What changed at the ports and registers in release 1.3
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``TURNAROUND`` when a member's misplaced ``tlast`` is taken in the cycles after a CPI closes
     - counted from the misplaced ``tlast`` where it came before the monitor read the channel
     - counted from the member's ``tlast`` at position 4,095 that ended the CPI
   * - Cell 0 of a CPI offered in the cycle after the previous CPI's statistics started
     - held for one cycle, and the hold counted in ``OVERRUN`` [31:16]
     - issued, and nothing counted
   * - Cell 0 of a CPI offered in the cycle in which every member of the previous CPI has reported its close, while
       the previous CPI's statistics cannot start
     - issued
     - held, and the hold counted

Changes in release 1.2
----------------------

Release 1.2 mends six faults of release 1.1's top, each with a run of the top-level testbench that failed before
the mend (*Niamey-SIC verification*). Its pins, outline, supplies, register map and ``ID`` are release 1.1's. The
top is laid out in full from the RTL, and its M9 grid has a second ``VSS`` strap in each 50 um column, so that
``VSS`` straps pass under the pads of the ``VSS`` bumps (*Niamey-SIC floorplan and clocking*, section *Top power
grid*). The partition is release 1.0's, GDS and views unchanged.

.. list-table:: What changed at the ports and registers in release 1.2
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.1
     - Release 1.2
   * - A waiting channel whose cell 0 of the CPI has not arrived at the reference's boundary
     - not taken in, and its CPI is discarded
     - joins, and the join waits for its cell 0 up to ``STALL_LIMIT``, as for a stalled member
   * - An enabled channel whose source never sends after reset
     - never taken in, never times out
     - times out at CPI 0 with its stall bit
   * - Two misplaced ``tlast`` cells queued in one channel's FIFO
     - the second is taken as cell 0, and the channel stays one cell out of step
     - each is a framing error, and the channel discards through the last of them
   * - ``TURNAROUND`` when the next CPI's reference ``tlast`` comes before a CPI closes
     - counted from the later ``tlast``
     - counted from the CPI's own reference ``tlast`` at position 4,095
   * - A new ``sns_iso_en`` request in ``OPEN``, or a falling waking level in ``WAKE``
     - ``OPEN`` still opens the clamps; ``WAKE`` counts from its entry
     - the sequencer returns to ``OFF`` with the clamps closed; the 32 cycles of reset count from the edge that
       samples the later waking level
   * - Readies and AXI4-Lite valids when ``rst_n`` falls
     - low at the next ``clk`` or ``clk_axil`` edge, so a transfer could be taken into the reset
     - low from the moment ``rst_n`` is asserted

Changes in release 1.1
----------------------

Release 1.1 (tag ``v1.1``) was release 1.0's routed top with the turnaround ECO (*Niamey-SIC turnaround ECO*).
Its partition, GDS and views were release 1.0's, and the top's outline, pins, pin order and the placement of every
cell of release 1.0 were kept, so release 1.1 dropped into a floorplan made for release 1.0. From release 1.2 the
top is laid out in full from the RTL, which holds the turnaround register. ``ID`` and ``TURNAROUND`` are as in
release 1.1, and the top's placement, wiring and scan chains come from the flow rather than from release 1.0's
database.

.. list-table:: What changed at the ports and registers
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (0x000)
     - 0x4E53_0100
     - 0x4E53_0101
   * - ``TURNAROUND`` (0x028)
     - not present, reads 0 and ignores writes
     - ``LAST`` [15:0] and ``LARGEST`` [31:16], read-only; a write clears ``LARGEST``
   * - Pins, outline, supplies
     - as listed above
     - unchanged
   * - Scan chains of the top
     - 4 chains of 3,672 registers
     - 4 chains of 3,754 registers, the new registers included

.. list-table:: The top of release 1.0 and of release 1.1 with the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 019)
     - Release 1.1 (run 022)
   * - Cells added by the ECO
     -
     - 1,744 (none moved, removed or resized)
   * - Nets whose wiring changed
     -
     - 2,604, of which 1,744 are the new cells' own
   * - Setup slack at SS, ``func``
     - +7.1 ps
     - +3.4 ps (``cell_in2_tvalid`` to ``u_chan2``)
   * - Hold slack at FF
     - +4.9 ps
     - +8.1 ps
   * - Flat block's setup at SS and hold at FF
     - +4.0 ps and +6.6 ps
     - +4.0 ps and +8.5 ps
   * - Flat block's clock insertion and skew at SS
     - 553.3 / 77.0 ps
     - 540.4 / 65.2 ps
   * - Power at the peak, TT
     - 586.1 mW
     - 587.0 mW
   * - Static drop, top's share: ``VDD``, ``VDD_SNS``, ``VSS``
     - 1.20%, 1.03%, 1.43%
     - 1.24%, 1.03%, 1.45%
   * - Cell area of the top, partitions aside
     - 11,088 um2
     - 11,337 um2

What the views assume
---------------------

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup, slew and capacitance
   * - TT
     - 0.70 V, 25 C
     - power
   * - FF
     - 0.77 V, 0 C
     - hold

The constraints of both modes (``func`` and ``scan_shift``) derate cells and nets by 5% each way for on-chip
variation, and the SRAMs' arcs and checks by 10%, because their timing models are typical only. The clock
uncertainty is 30 ps for setup and 8 ps for hold on ``clk`` and ``clk_axil``. Inputs are driven by a ``BUFx4``,
outputs are loaded with 10 fF, and output slew is held to 320 ps. The kit has one set of extraction rules, so the
three SPEF files of a level hold the same extraction. The partition's timing views are written from its routed
database with its clock tree and extracted wires, one corner in each session, and the top balances its tree to the
latency that they give. *Niamey-SIC hand-off*, section *Files*, lists the views and how they are written.

Status
------

Release 1.1 was signed off: run 022, ``make signoff`` from a clean checkout of commit ``82712b6``, gave SIGNOFF
PASS for ``niamey_chan``, and its last step, run again on the same build after the kernel had ended it for want of
memory, gave SIGNOFF PASS for the ECO'd top ``niamey_turnaround``, with no item open in ``signoff/pending``.
Release 1.1's hand-off files come from that build. Release 1.0 was signed off by run 019. The top that the flow
now builds from ``rtl/`` is judged by ``make signoff`` (*Niamey-SIC hand-off*, section *Sign-off*), and the items
still open stand in ``signoff/pending``.

.. list-table:: Main figures of release 1.1, run 022
   :header-rows: 1

   * - Figure
     - ``niamey_chan``
     - ``niamey`` with the ECO
   * - Setup slack at SS, ``func``
     - +5.8 ps
     - +3.4 ps (flat block +4.0 ps)
   * - Hold slack at FF
     - +12.8 ps
     - +8.1 ps (flat block +8.5 ps)
   * - Static drop at the measured peak, worst rail
     - 0.56% (``VSS``)
     - 1.45% (``VSS``)
   * - Power at the peak, TT
     - 68.51 mW
     - 587.0 mW, partitions included
   * - Flat block's clock insertion and skew
     -
     - 540.4 / 65.2 ps at SS, 384.5 / 68.8 ps at FF

Some results are estimates, and some checks covered only part of the design:

.. list-table:: Estimates and partial checks
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Extent
   * - Power and static drop
     - estimates, because they rest on the SRAMs' typical-only models
   * - Timing of paths to and from the SRAMs
     - estimates, on the same models with the 10% derate
   * - Timing of the top in sign-off
     - the partitions are timed by their views, and the flat block by the project's own check (*Niamey-SIC checks
       beside sign-off*, section *Flat timing*)
   * - Design rules
     - checked on a sample of windows: two draws of 884 of 4,420 at the top with the ECO and two of 87 of 435 in
       the partition (run 022)
   * - Layout against netlist
     - the metal and vias are traced to the cells' pins and no device is extracted, since ASAP7 has no LVS deck
   * - SRAM layout
     - the SRAMs are empty cells in the GDS, because the kit has no layout for them
   * - Equivalence of the routed netlist with the RTL
     - 670 of 47,500 compare points at the top with the ECO and 1,614 of 42,123 in the partition rest on 20,000
       random cycles rather than a proof, and the scan outputs are compared with ``scan_en`` = 0 only (run 022)
   * - The top's own LEF and timing views
     - timed against flat timing of the routed block at two conditions of slew and load, within 8 ps (worst 6.0 ps
       at SS), and the LEF's pins compared with the GDS and the netlist (*Niamey-SIC hand-off*, section *Checks of
       the top's views*)

Rebuilding the hand-off
-----------------------

``make handoff`` builds whatever is out of date in the flow, up to each level's GDS and views, and copies the files
into ``build/handoff/niamey_chan/`` and ``build/handoff/niamey/``, each with its ``SHA256SUMS``. ``make signoff``
rebuilds both levels from an empty build, runs the sign-off command on each and the project's own checks, and
``make drop-maps`` draws the drop maps of the last sign-off runs. *Niamey-SIC hand-off* lists the files and the
steps.
