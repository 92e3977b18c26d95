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
     - 671.328 um
     - 639.360 um
     - 429,220 um²
     - signals up to M7, supply straps up to M9
   * - ``niamey_chan``
     - 143.424 um
     - 286.740 um
     - 41,125 um²
     - signals on M1 to M5, supplies on M1, M2, M5 and M6

The partitions' inner edges face the spine, so the north row is placed R0 and the south row MX. Their origins lie on
a 0.192 um grid, which keeps the partitions' pins on the top's routing tracks. The channels between partitions are
11.904 um wide.

.. list-table:: Partition placements in the routed top, run 010
   :header-rows: 1

   * - Instance
     - Channel
     - Origin (um)
     - Orientation
   * - ``u_chan0`` to ``u_chan3``
     - 0 to 3, north row, west to east
     - (49.920, 344.448), (205.248, 344.448), (360.576, 344.448), (515.904, 344.448)
     - R0
   * - ``u_chan4`` to ``u_chan7``
     - 4 to 7, south row, west to east
     - (49.920, 7.872), (205.248, 7.872), (360.576, 7.872), (515.904, 7.872)
     - MX

*Niamey-SIC floorplan and clocking* derives these sizes in its sections *Partition outline* and *Top die*.

Pins
----

The block has 796 signal pins and three supply nets. Each cell input and its ``tready`` stand within the span of
their own partition on the north or south edge. The residuals leave on the east edge and everything else on the west
edge, both between the middles of the two rows (151.2 to 487.8 um).

.. list-table:: Signal pins of ``niamey``, as placed in the routed top of run 010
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
     - x 86.2 to 98.8, 241.7 to 254.0, 397.1 to 409.4 and 552.4 to 564.3
   * - South
     - M3
     - ``cell_in4_*`` to ``cell_in7_*``, 36 each
     - 144
     - as the north edge, channel c+4 under channel c
   * - East
     - M4
     - ``res_out0_*`` to ``res_out7_*``, 35 each
     - 280
     - y 151.3 to 487.7
   * - West
     - M4
     - ``txref_*`` (43), ``s_axil_*`` (106), ``axil_phase``, ``rst_n``, ``sns_iso_en``, ``sns_pgood``,
       ``sns_iso_ack``, ``scan_en``, ``scan_in`` and ``scan_out`` (36 each)
     - 227
     - y 151.3 to 487.7
   * - West
     - M4
     - ``clk``
     - 1
     - y 4.0, at the southwest corner

The supply pins are straps on M9, 14 for each net, 1.6 um wide and the full height of the die, on a 50 um pitch from
x = 4.0 um (``VDD``), 11.6 um (``VSS``) and 19.2 um (``VDD_SNS``) in run 010. The block has no pads of its own. The
package fixes the bump map on a 50 um grid from the die's origin: a supply bump at the centre of each grid square,
``VDD_SNS`` over a partition and ``VDD`` over the spine, the west column and the edges, and a ``VSS`` bump at each
corner of the grid. Sign-off feeds each bump on the nearest M9 strap of its net, at five points over the 16 um of
its pad. *Niamey-SIC floorplan and clocking*, section *Top power grid*, describes the grid below the straps.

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
     - 182
     - at the grid's corners

Within a partition, the signal pins are on M5: the 36 pins of the cell stream on the outer edge and the other 272 on
the inner edge, with ``clk`` 60.8 um from the inner edge's west end. The partition's supply pins are 53 M6 straps of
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
     - 38.0 mW (run 010)
   * - ``VDD_SNS``
     - 0.7 V, switched off outside the block
     - the eight partitions
     - 563.6 mW (eight times run 008)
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

Reset and power
---------------

``rst_n`` is asserted asynchronously and released through a two-flop synchroniser in the top. It must be held low
for at least 16 ``clk`` cycles, and the outputs take their reset values within two cycles of its fall. The
partitions have their own synchronous reset from the power sequencer, which the integrator does not drive.

``sns_iso_en`` and ``sns_pgood`` come from the radio unit's power manager as asynchronous levels, and
``sns_iso_ack`` goes back to it as a level that it must synchronise itself. The wires of ``rst_n``, ``sns_iso_en``,
``sns_pgood`` and ``sns_iso_ack`` are bounded to one core period between the pin and their first or last register,
and they have no hold check. *Niamey-SIC power*, section *Power sequence*, gives the sequence, its times and what
the power manager must guarantee.

Registers
---------

The register map, its access rules and the outcome where requests meet are in *Niamey-SIC interface*, section
*Registers*.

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

The partition is signed off (SIGNOFF PASS, run 008). The block is not. The following are open, each with its cause
in ``signoff/pending``:

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Target
     - Run
   * - Static drop of the top on ``VDD_SNS``
     - 3.58%
     - 1.6%
     - 010
   * - Static drop of the top on ``VSS``
     - 3.46%
     - 1.6%
     - 010
   * - The top's sign-off found no partition run that had judged the same partition GDS
     - failed
     - passed
     - 010
   * - Insertion delay from the clock pin at SS, flat block
     - 669.4 ps
     - at most 595 ps
     - 010
   * - Hold in ``scan_shift`` at FF at the block's ports, flat block
     - −5.5 ps
     - at least 0
     - 010
   * - Partition utilisation
     - 56.1%
     - 53%
     - 010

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
     - checked on a sample of windows, 871 of 4,352 at the top (run 010) and 87 of 435 in the partition (run 008)
   * - Layout against netlist
     - the metal and vias are traced to the cells' pins and no device is extracted, since ASAP7 has no LVS deck
   * - SRAM layout
     - the SRAMs are empty cells in the GDS, because the kit has no layout for them
   * - Equivalence of the routed netlist with the RTL
     - 660 of 46,516 compare points at the top (run 010) and 1,630 of 42,126 in the partition (run 008) rest on
       20,000 random cycles rather than a proof

Rebuilding the hand-off
-----------------------

``make handoff`` builds whatever is out of date in the flow, up to each level's GDS and views, and copies the files
into ``build/handoff/niamey_chan/`` and ``build/handoff/niamey/``, each with its ``SHA256SUMS``. ``make signoff``
rebuilds both levels from an empty build, runs the sign-off command on each and the project's own checks, and
``make drop-maps`` draws the drop maps of the last sign-off runs. *Niamey-SIC hand-off* lists the files and the
steps.
