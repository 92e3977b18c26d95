Niamey-SIC power
================

The block draws from two supplies at 0.7 V and a shared ground. ``VDD`` feeds the top's own cells and is always on.
``VDD_SNS`` feeds the eight partitions and is switched off outside the block, by the radio unit's power manager,
while sensing is idle. Both rails come from bumps on a 50 um pitch through the top's grid on M7 to M9 onto the
partitions' M6 pins and the top's own straps, as *Niamey-SIC floorplan and clocking* describes in its sections *Top
power grid* (with the bump map) and *Partition placement* (the partition's grid). Every partition output reaches the
top through a clamp in the always-on region, and the top's power sequencer closes the clamps and holds the
partitions in reset before the rail may drop.

The specification limits the static drop on each rail to 3% of 0.7 V (21.0 mV) at 1.25 times the peak power. The
drops of the two levels add, so the limit is shared out between them. Drop is linear in current, so each share at
1.25 times the peak is 1.25 times the share at the measured peak, and the sign-off runs judge the measured peak:

.. list-table:: Shares of the static drop
   :header-rows: 1

   * - Share
     - At 1.25 times peak
     - At the measured peak
   * - Partition, from its M6 pins to its cells
     - 1.0% (7.0 mV)
     - 0.8% (5.6 mV)
   * - Top, from the bumps to the partition pins and the top's cells
     - 2.0% (14.0 mV)
     - 1.6% (11.2 mV)
   * - Rail in all
     - 3.0% (21.0 mV)
     - 2.4% (16.8 mV)

Figures below name the run that gave them. Each level's figures are replaced by those of its next sign-off run, and
the sums and the ratios to 1.25 times peak follow from them.

Peak windows
------------

All active channels run in lock step, one CPI every 8,192 cycles at the full input rate. Counted from the last cell
of CPI n, each rail peaks in its own window:

.. list-table:: Peak windows, in cycles after the last cell of CPI n
   :header-rows: 1
   :widths: 12 16 36 36

   * - Rail
     - Window
     - Partitions
     - Top
   * - ``VDD_SNS``
     - about 8,190 to 9,570
     - subtract CPI n (grid bank n and the 256x64 table read in every cycle), write CPI n+2 into bank n behind the
       regenerator, and run the statistics pass over bank n+1 (one word a cycle) with both projection lanes
     - reference intake and join for CPI n+2, power store written for CPI n+2 and read for both streams, solver
       idle
   * - ``VDD``
     - about 9,570 to 11,480
     - subtract CPI n and write CPI n+2, statistics and lanes idle
     - solver on CPI n+1's channels, reference intake, power store streaming to the regenerators

The ``VDD_SNS`` window opens with the first cell of CPI n+2 and closes when the statistics pass and projection of
CPI n+1 end, 1,376 cycles after CPI n+1's last cell. The ``VDD`` window runs from there to CPI n's last residual.
The windows differ because each level's largest load runs at a different time. In a partition the statistics pass
and the lanes are added to the subtraction and the intake only in the first window. The top's largest unit, the
solver, waits for the statistics of every channel and starts only as the first window closes, while the power store
keeps streaming beside it.

The workload of the testbench places both windows around CPI 1 of five back-to-back CPIs and prints their bounds as
``FIGURE`` lines, as *Niamey-SIC verification*, section *Figures*, defines them. Each level's power and drop are
taken over its own window:

.. list-table:: Windows of the workload
   :header-rows: 1

   * - Window
     - Start
     - End
     - Length
     - Runs
   * - ``VDD_SNS`` (``vdd_sns_peak_start_ns``, ``vdd_sns_peak_end_ns``)
     - 23,303 ns
     - 24,600 ns
     - 1,297 ns (1,378 cycles)
     - 008, 010, 017, 019
   * - ``VDD`` (``vdd_peak_start_ns``, ``vdd_peak_end_ns``)
     - 24,600 ns
     - 26,400 ns
     - 1,800 ns (1,913 cycles)
     - 008, 010, 017, 019

Power at the peak
-----------------

The sign-off command takes each level's power at TT (0.7 V, 25 C) from the workload's activity in that level's
window. The top counts each partition at the power of the partition's own sign-off run, which its configuration
states, so the top's ``VDD_SNS`` load is eight partitions, each at its own peak.

.. list-table:: Power over the peak windows
   :header-rows: 1

   * - Load
     - Rail
     - Window
     - Power
     - Current
     - At 1.25 times
     - Run
   * - One partition
     - ``VDD_SNS``
     - ``VDD_SNS``
     - 68.51 mW
     - 97.9 mA
     - 85.64 mW
     - 019
   * - Eight partitions
     - ``VDD_SNS``
     - ``VDD_SNS``
     - 548.1 mW
     - 783.0 mA
     - 685.1 mW
     - 019
   * - The top's own cells and the power store's two SRAMs
     - ``VDD``
     - ``VDD``
     - 37.2 mW
     - 53.2 mA
     - 46.5 mW
     - 029
   * - The whole block
     - ``VSS``
     - both
     - 585.3 mW
     - 836.2 mA
     - 731.6 mW
     - 029

The top's own 37.2 mW are 23.2 mW internal, 13.6 mW switching and 0.5 mW leakage; by kind, 6.7 mW in the clock
tree, 11.0 mW in registers, 13.6 mW in combinational cells and 6.0 mW in the power store's two SRAMs. The sign-off
run gives the block 585.3 mW, of which 554.1 mW are in macros: the eight partitions at 68.51 mW each and those two
SRAMs. Release 1.0's top (run 019) read 38.0 mW for its own cells. Run 008, on the partition's earlier outline, read
70.45 mW for a partition.

.. list-table:: Partition power by kind, run 019
   :header-rows: 1

   * - Part
     - Power
   * - Nine SRAMs
     - 27.35 mW
   * - Registers
     - 19.89 mW
   * - Combinational cells
     - 15.20 mW
   * - Clock tree
     - 6.07 mW
   * - Total (internal 50.56 mW, switching 16.70 mW, leakage 1.25 mW)
     - 68.51 mW

The SRAMs' models are typical only, and they charge each SRAM about 3.0 mW at this clock whether it is accessed or
not, since almost all of it is internal power of the clock pin. The specification estimates 1.6 mW for a 256x128 and
1.0 mW for a 256x64 at full access, so the SRAMs' share of the partition's power, and of its drop, rests on figures
about twice the specification's. Every power and drop figure in this chapter is an estimate for that reason.

Static drop
-----------

The sign-off command solves the grid of each level for the static drop at every cell pin, with ideal sources. The
partition is fed over the full length of its 54 M6 pin shapes of each net. The top is fed at its bumps, five points
along the nearest M9 strap over each bump's pad (190 points of ``VDD`` at 38 bumps, 720 of ``VDD_SNS`` at 144 and 882 of ``VSS`` at 182),
which ``flow/lib/bump_sources.py`` writes into the top's sign-off configuration from the floorplan. The top's
solution gives one figure for each partition, and the drop inside a partition comes from the partition's own run.

.. list-table:: Static drop at the measured peak
   :header-rows: 1
   :widths: 12 14 10 14 12 28 10

   * - Level
     - Rail
     - Run
     - Drop
     - At 1.25 times
     - Worst point
     - Result
   * - Partition
     - ``VDD`` (``VDD_SNS`` at the top)
     - 019
     - 3.61 mV (0.52%)
     - 0.65%
     - a register of lane 1 at a row end beside SRAM 2, (52.8, 122.3) um
     - pass
   * - Partition
     - ``VSS``
     - 019
     - 3.91 mV (0.56%)
     - 0.70%
     - the same register, (52.8, 122.0) um
     - pass
   * - Partition, before the clock buffers moved
     - ``VDD`` / ``VSS``
     - 016
     - 5.18 / 6.35 mV (0.74 / 0.91%)
     - 0.93 / 1.13%
     - SRAM 2's clock buffer, (53.0, 164.2) um
     - pass / fail
   * - Partition, earlier outline
     - ``VDD`` / ``VSS``
     - 008
     - 4.37 / 4.90 mV (0.62 / 0.70%)
     - 0.78 / 0.88%
     - SRAM 6's clock buffer, (123.7, 161.7) um
     - pass
   * - Top
     - ``VDD``
     - 019
     - 8.38 mV (1.20%)
     - 1.50%
     - a leaf buffer of the west register tree, (50.4, 306.5) um
     - pass
   * - Top
     - ``VDD_SNS``
     - 019
     - 7.22 mV (1.03%)
     - 1.29%
     - the pins of ``u_chan7``
     - pass
   * - Top
     - ``VSS``
     - 019
     - 10.0 mV (1.43%)
     - 1.79%
     - a clock buffer of the strips' tree on the spine, (268.3, 325.1) um
     - pass
   * - Top, before the wide rule and the clock roots
     - ``VDD`` / ``VDD_SNS`` / ``VSS``
     - 017
     - 8.36 / 7.22 / 10.6 mV (1.19 / 1.03 / 1.51%)
     - 1.49 / 1.29 / 1.89%
     - a leaf buffer of the west register tree, ``u_chan7``, the trunk's node of column 1
     - pass
   * - Top, old grid
     - ``VDD_SNS`` / ``VSS``
     - 010
     - 25.1 / 24.2 mV (3.58 / 3.46%)
     - 4.47 / 4.33%
     - the pins of ``u_chan7`` and ``u_chan3``
     - fail

In runs 008 and 016 the partition's worst pins stood at the ends of rows that stop at an SRAM's 2 um keep-out
(in run 008 every pin over 3 mV lay within 4.6 um of an SRAM). The rails there reach the grid only through the last M5 strap before the keep-out,
because the next strap runs over the keep-out, where no rail is left to join. Each SRAM's own clock buffer (a
``BUFx12f``) stood at such a row end, beside the SRAM's clock pin, and drew its current along the 18 nm M1 and M2
rails alone; at SRAM 2 it read 0.91% on ``VSS``. Since run 017 the clock stage moves each of those buffers under
the nearest M5 strap pair over a row, 2.6 to 6.2 um from its SRAM's pin, and the worst point is an ordinary
register at 0.56%. A strap pair at each keep-out instead was tried and dropped: it took M5 tracks from the SRAMs'
pin channels, and the global routes overflowed on 6,734 tracks against 3,876 (run 017).

At the top, the partitions take ``VDD_SNS`` and return ``VSS`` through a grid of their own: over each partition
M7 and M8 carry those two nets alone, with an M7 strap of each every 2.5 um and the M8 bands beside their own net's
pins (*Niamey-SIC floorplan and clocking*, section *Top power grid*; run 013). Run 010's grid, with one strap of
each of the three nets every 12.5 um, read 3.58% and 3.46% there. The top is fed only at the package's bumps,
and a ``VSS`` strap passes 4 um to each side of every ``VSS`` bump (run 024). Fed from the bumps on its east edge,
the west column's ground read 4.36% at the spine before the strap at 46 um was added. In run 029 every rail meets
the top's share, the worst ``VDD`` and ``VSS`` points at leaf clock buffers of the west column's registers. The
``VSS`` figure (1.56% at the measured peak, against 1.6%) rose from run 025's 1.43% with the placement, since release 1.3,
of that column, which holds the transmit reference's intake and its hold buffers.

.. list-table:: The rails against the specification's limit, at 1.25 times peak
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - In all
     - Limit
     - Result
   * - ``VDD``
     -
     - 1.60%
     - 1.60% (11.2 mV)
     - 3.0% (21.0 mV)
     - pass
   * - ``VDD_SNS``
     - 0.65%
     - 1.29%
     - 1.93% (13.5 mV)
     - 3.0% (21.0 mV)
     - pass
   * - ``VSS``
     - 0.70%
     - 1.95%
     - 2.65% (18.5 mV)
     - 3.0% (21.0 mV)
     - pass

The specification names ``VDD`` and ``VDD_SNS``, and the sign-off command holds ``VSS`` to the same shares at both
levels. The total adds each level's worst figure, as the shares do. ``VDD`` passes through no partition, so its
total is the top's alone. The figures are those of run 029; in run 016 ``VSS`` missed by the partition's share
(3.02%), at a grid SRAM's clock buffer past the last M5 strap.

Drop maps
~~~~~~~~~

The maps show the drop at every cell pin of a sign-off run's layout, from the run's ``ir/NET.voltage.csv``. Each
pixel takes the worst pin inside it. An SRAM or a partition is outlined and filled with the drop at its own pins,
and the worst pin is ringed. The colour scale ends at the level's share at the measured peak (5.6 mV in the
partition, 11.2 mV at the top), and dark red marks drop beyond it. ``flow/lib/drop_map.py`` draws them, and ``make
drop-maps CHAN_RUN="run NNN" TOP_RUN="run NNN"`` draws every rail of both levels into ``doc/images`` from
``build/signoff``, with the runs named in the titles.

.. image:: images/drop_niamey_chan_VDD.png
   :width: 240
   :alt: static drop on the partition's VDD in run 027, worst at a register at a row end beside SRAM 2

.. image:: images/drop_niamey_chan_VSS.png
   :width: 240
   :alt: static drop on the partition's VSS in run 027, the same pattern as VDD, worst at the same register

The top's maps of run 029 follow. The ``VDD_SNS`` map shows each partition as its filled
outline, since the top's results hold one figure a partition.

.. image:: images/drop_niamey_VDD.png
   :width: 320
   :alt: static drop on the top's VDD in run 029, worst at a leaf clock buffer in the west column

.. image:: images/drop_niamey_VDD_SNS.png
   :width: 320
   :alt: static drop on the top's VDD_SNS in run 029, one figure a partition, worst at u_chan7

.. image:: images/drop_niamey_VSS.png
   :width: 320
   :alt: static drop on the top's VSS in run 029, worst at a leaf clock buffer in the west column

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs' power comes from their typical-only models, as above, so every figure is an estimate.
* The activity comes from a simulation without cell delays, so glitch power is left out.
* Each level is counted over its own window. The power of a partition in the ``VDD`` window and of the top in the
  ``VDD_SNS`` window was not measured, so the top's run adds two figures that are not known to occur together.
* The drop is static. Dynamic drop and current density were not judged, although ``ir/NET.current.csv`` holds the
  current of every grid segment.
* The top's partitions draw the power of the partition's own sign-off run of the same build (68.51 mW in run
  019), which ``make signoff`` runs first.

Isolation
---------

Every partition output passes a clamp before it reaches the top's logic: the 82 functional outputs (``cell_tready``,
the join reports, ``closed``, the statistics, ``table_ready`` and the residual stream) and the four ``scan_out``
bits, 688 clamps in all. A clamp is a ``niamey_clamp`` instance, one two-input AND gate of the kit, in the always-on
region, fenced in a band of the spine along its partition's inner edge (the ``tready`` clamp in the strip over the
partition). Its enable ``clamp_n[c]`` comes from a register of its own beside each partition's clamps, which the
sequencer's clamp request drives, and ``scan_en`` forces it open. A closed clamp gives 0, and every clamped output
is registered in the top before use. The partition's inputs are driven from the always-on top and need no clamp, and
its reset ``chan_rst_n`` is held low while the rail is off. *Niamey-SIC hand-off*, section *Power intent*, gives the
UPF that describes these clamps.

The isolation check (``make check-isolation``, *Niamey-SIC checks beside sign-off*, section *Isolation with VDD_SNS
off*) simulates the top in four states with each partition replaced by a model of a switched rail. While the rail is
on, the model passes everything to the partition, its RTL in one run and its routed netlist, with the top's routed
netlist, in the other. While the rail is off, every output of the partition and every input of the partition's logic
is X, so the partition also wakes with its state lost. Every register starts at 0, so any X in the run comes from a
partition.

.. list-table:: Sequence of the isolation check, cycles of run 019
   :header-rows: 1

   * - Cycle
     - Event
   * - 0 to 10,074
     - reset, then all channels enabled and both streams offered at the full rate, closing one CPI
   * - 10,074
     - ``sns_iso_en`` rises, the closed CPI drains its 4,096 residuals
   * - 18,158
     - ``sns_iso_ack`` rises, 8,084 cycles after the request
   * - 18,168
     - ``VDD_SNS`` off, so the partitions' outputs and inputs go to X, while the streams are still offered and
       every register is read over AXI4-Lite
   * - 18,368
     - ``sns_pgood`` falls
   * - about 22,200
     - ``VDD_SNS`` back on after 4,000 cycles, ``sns_pgood`` rises 50 cycles later and ``sns_iso_en`` falls 20
       cycles after that
   * - 22,310
     - the clamps open and ``sns_iso_ack`` falls, 40 cycles after ``sns_iso_en``
   * - then 3,000 cycles
     - recovery, in which both streams must move again

From the first reset until the clamps open again, every output of the block and every register of the top are
checked for X or Z at each falling edge of ``clk``. In the RTL run the registers are the 656 variables (14,710 bits)
of synthesis's register record of the top, and in the netlist run the outputs of the top's 14,710 flip-flops. While
the rail is off, ``POWER`` must read ``OFF`` with the clamps closed and the partitions in reset, and no stream
transfer may be accepted. After the clamps open only the control outputs are checked, because the partitions'
datapath registers have no reset and may hold X, which the chains also bring to ``scan_out``.

.. list-table:: Isolation check, run 019
   :header-rows: 1

   * - Design
     - Checked
     - Result
     - Time
   * - Top RTL, partitions' RTL
     - 22,250 cycles of every output and 14,710 register bits, 28 rounds of register reads while off, then 3,144
       cycles of control outputs
     - no X, pass
     - 2 s
   * - Routed netlists of both levels
     - 22,250 cycles of every output and 14,710 flip-flops, then 3,144 cycles of control outputs
     - no X, pass
     - 61 s

The check fails with the clamp of partition 3's ``res_tvalid`` held open (``tests/cases/isolation/open_clamp.sv``),
which puts X on the block's output ``res_out3_tvalid`` at cycle 18,169, the first cycle with ``VDD_SNS`` off. ``make
check-isolation`` runs that case on the RTL after each good run and fails unless it fails with that message; in
run 019 it did. A second case holds the enable of clamp 7 of partition 5 at 1, the fault of the sign-off
command's surviving mutant 11 of run 019, and the check fails on it at cycle 18,169 with X in the top's
``chan_held`` (``tests/cases/isolation/open_clamp_enable.sv``, run on the build of run 019 after the release). The
netlist run has its own case, in which the output of the clamp gate of partition 3's ``res_tvalid`` in the routed top
follows the partition's side (``tests/cases/isolation/open_clamp_netlist.sv``). On run 019's build it fails at
cycle 18,170 with X on ``res_out3_tvalid`` and in the top's ``chan_held[321]``. The sign-off command's testbench
never switches ``VDD_SNS`` off, and two clamp faults survived its mutants in run 010 (the enable of one clamp of
partition 5 stuck open, and ``clamp_open[2]`` stuck at 1), and one in run 019 (the enable of clamp 7 of
partition 5 held at 1). The isolation check is the project's test for such faults.

Power sequence
--------------

The power sequencer in the top (``rtl/top/niamey_power.sv``) runs on ``clk`` in the always-on domain. It samples
``sns_iso_en`` and ``sns_pgood`` through two-flop synchronisers, so a level is seen two or three cycles after it
changes. *Niamey-SIC specification*, section *Power sequence*, gives its states.

.. list-table:: Power-down and power-up as the block runs them
   :header-rows: 1
   :widths: 24 46 30

   * - Step
     - What the block does
     - Time
   * - Request
     - ``sns_iso_en`` rises. The join closes at once, every channel leaves it, a partial CPI is dropped, and
       ``txref_tready`` and every ``cell_in<c>_tready`` fall.
     - within four cycles of the level
   * - Drain
     - The CPIs already closed are processed to their last residual.
     - at least 8 cycles, at most about 12,300
   * - Clamp
     - The clamps close.
     - after the drain
   * - Off
     - ``chan_rst_n`` falls, the top's lock-step state is held in reset, and ``sns_iso_ack`` rises. The rail may
       drop from here.
     - one cycle after the clamps close
   * - Wake
     - Once ``sns_pgood`` is high and ``sns_iso_en`` is low, the partitions are held in reset for 32 more cycles
       with the rail good.
     - 32 cycles
   * - Open
     - ``chan_rst_n`` rises with the clamps still closed. Then ``sns_iso_ack`` falls, and the clamps open one
       cycle later.
     - 4 cycles, then 1
   * - Run
     - The channels rejoin at the next CPI boundary of the reference, as after a framing error.
     -

The ack falls 38 cycles after the first clock edge that samples the later of the two waking levels (two
synchroniser stages, 32 cycles of reset and 4 with the clamps closed). The clamps open one cycle after the ack
falls, because each partition's clamps take the sequencer's request through a register of their own. The
isolation check measured 40 cycles from ``sns_iso_en`` falling to ``sns_iso_ack`` falling, with ``sns_pgood``
already high. The drain's bound comes from the turnaround of 12,288 cycles (11.6 us at 941 ps). The workload's power
test measured 11,341 cycles from a request 200 cycles after a CPI closed to the ack (``iso_ack_cycles``, runs 008
and 010), and the testbench checks that every residual of the closed CPIs has left before the ack.

In any cycle of Wake in which the synchronised ``sns_pgood`` is low or ``sns_iso_en`` is high, and in any cycle
of Open in which ``sns_iso_en`` is high, the sequencer returns to Off with the clamps closed, the partitions in
reset and the ack high. The 32 cycles of reset therefore always count from the edge that samples the later waking
level, and a request that the sequencer has seen never opens the clamps.

An ack that was already high when ``sns_iso_en`` rose can still fall once, because the sequencer leaves Open for
Run on the synchroniser's output of the previous cycle. The last edge at which it can fall is the one at which the
second synchroniser stage takes the request, and from the next edge on the ack stays high until ``sns_iso_en``
falls. Counted from the rise of ``sns_iso_en`` at the pin, such an ack is gone from the pin within four cycles:

.. list-table:: Latest fall of an old ack after ``sns_iso_en`` rises
   :header-rows: 1

   * - Step
     - Cycles
   * - The wire from the pin to the first synchroniser stage, within its bound of one period with setup
     - 1
   * - The first edge at which that stage takes the level
     - less than 1
   * - The second stage's edge, the last at which the ack register can fall
     - 1
   * - The wire from the ack register to the pin, within its bound of one period
     - 1
   * - In all
     - less than 4 (3.8 ns)

The power manager must guarantee the following:

* ``VDD_SNS`` stays up, with ``sns_pgood`` high, from the rise of ``sns_iso_en`` until the manager sees
  ``sns_iso_ack`` high four ``clk`` cycles (3.8 ns) or more after that rise. An ack seen earlier may be the
  previous one.
* The rail drops only while both ``sns_iso_en`` and ``sns_iso_ack`` are high.
* ``sns_pgood`` is low whenever ``VDD_SNS`` is outside its operating range, and rises only once the rail has
  settled, because the partitions' reset of 32 cycles starts when the block sees it.
* Each level stays for at least two ``clk`` cycles, so that the synchroniser samples it.
* ``VDD`` and ``clk`` keep running throughout, since the sequencer works on them.
* ``sns_iso_ack`` is sampled through a synchroniser of the power manager's own, because it changes on ``clk``.

The block needs no minimum time off. The order of ``sns_pgood`` rising and ``sns_iso_en`` falling is free, and a
request that is acknowledged and then withdrawn with the rail still up returns the block to ``RUN`` (``sns_pgood``
must then still be high). A request withdrawn before the ack still completes its drain, and recovery follows the ack
at once if ``sns_pgood`` is high. After ``rst_n`` the sequencer starts in its wake state with the ack high, and it
goes off with the clamps closed in the first cycle in which ``sns_pgood`` is low or ``sns_iso_en`` is high. Scan
shift requires ``VDD_SNS`` on, because ``scan_en`` opens the clamps.
