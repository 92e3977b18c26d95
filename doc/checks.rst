Niamey-SIC checks beside sign-off
=================================

The sign-off command does not shift the scan chains, switch ``VDD_SNS`` off, start the design from an unknown state
or count threshold flavours, and it times the top with the partition as a timing view and reads none of the top's
hand-off views. Four checks of the project's own cover the first four, two more time the block flat and measure its
clock tree, and one holds the top's views to its layout. Each runs from make, exits
with 1 when its figure misses or when it cannot run (a missing file, a compile error, a crash, a time-out or a log
without its result line), and leaves its log under ``build/checks``. Each target also runs its check on a bad
input and fails unless that input fails too, as described under *Bad inputs* below. The simulations are four-state and use the
kit's cell models where the kit keeps them, with the project's SRAM and clock gate models from ``rtl/lib/sim``. The
simulator's command line is kept in ``tools/``.

.. list-table:: Checks
   :header-rows: 1
   :widths: 16 34 30 20

   * - Target
     - Design under test
     - Reads
     - Passes when
   * - ``check-scan``
     - the routed netlist of each level with its scan flops and chains
     - ``final.v`` and ``scan_chains.tsv`` of both levels
     - every chain returns its input after its length, with the inversions of its stages
   * - ``check-isolation``
     - the top's RTL and the top's routed netlist, each partition in a model of a switched rail
     - the RTL, the routed netlists, the top's register record from synthesis
     - no X reaches an output or a register of the top while ``VDD_SNS`` is off
   * - ``check-xprop``
     - the block's RTL from the unknown state
     - the RTL
     - no control output is X once the resets have acted
   * - ``check-cells``
     - the routed DEF of each level
     - ``final.def`` of both levels
     - SLVT cells are at most 32% of the cells, and the partition's utilisation rounds to at most 53%
   * - ``check-flat``
     - the routed top's netlist with the routed partition in its eight places
     - ``final.v`` and ``final_SS.spef`` or ``final_FF.spef`` of both levels
     - setup slack at SS and hold slack at FF are not negative, in both modes
   * - ``check-clock-tree``
     - the same flat block, and the routed partition alone
     - ``final.v`` and ``final_SS.spef`` or ``final_FF.spef`` of both levels
     - every register and SRAM clock pin is clocked, insertion delay is at most 595 ps and skew at most 100 ps,
       at SS and FF
   * - ``check-views``
     - the top's hand-off LEF and Liberty of each corner
     - the top's hand-off folder, and ``final.v`` and the SPEF of each corner of the partition
     - every port arc of each Liberty is within 8 ps of flat timing, and the LEF's pins match the GDS and the
       netlist

Scan shift
----------

Each level's netlist is the flow's final netlist (``final.v``), copied to ``build/checks/netlist``, so it holds the
``SDFH`` scan flops and the stitched chains. The kit has models of its RVT cells only.
``tests/scan/cell_models.tcl`` writes them again for the LVT and SLVT names into ``build/checks/cells``, leaving
out ``ICGx1``, whose model is the project's. ``tests/scan/chains.tcl`` reads the chain order from
``scan_chains.tsv`` and takes the expected length and polarity from it. Every stage must be an ``SDFH`` cell in the
netlist, and its ``QN`` inverts, so a chain of n flops inverts when n is odd. At the top the 32 partition chains
pass the clamps (AND gates) to ``scan_out``, so they keep the partition's length and polarity, and the top's four
chains follow its own file.

The bench holds ``scan_en`` high, shifts at 100 MHz and leaves every functional input undriven. At the top the
partitions are their own routed netlists, so the whole block is simulated at gate level, and the clamps must be
opened by ``scan_en`` alone because the sequencer's registers hold X. Each chain takes ``0011`` repeated (offset by
the chain's number) for its length plus 64 cycles, then zeros with a single one. Every bit at ``scan_out`` is
compared from the chain's length on, and the single one must come out exactly once.

Isolation with VDD_SNS off
--------------------------

Each ``u_chan<c>`` is replaced by ``tests/isolation/niamey_chan_off.sv``, a module of the same name in the
check's own file list. While the rail is on it passes everything to the partition (the RTL, or the routed
netlist, renamed ``niamey_chan_powered`` in ``build/checks``). While the rail is off every output is X, and every
input of the partition is X too, so the partition wakes with its state lost. Registers start at 0, so every X in
the run comes from a partition.

The bench enables all channels and runs both streams at full rate for 10,000 cycles, which closes one CPI. It
raises ``sns_iso_en``, and the sequencer drains that CPI's 4,096 residuals before ``sns_iso_ack`` rises. The
rail then goes off for 4,000 cycles with ``sns_pgood`` low from the 200th, while the reference and the cells are
still offered and every register is read over AXI4-Lite (``POWER`` must read ``OFF`` with the clamps closed and
the partitions in reset). The rail returns, ``sns_pgood`` rises, ``sns_iso_en`` falls, and 3,000 cycles of
recovery follow, in which both streams must move again.

From the first reset until the clamps open again, every output of the block and every register of the top is checked
for X or Z at each falling edge of ``clk``. The registers of the RTL are taken from synthesis's register record of
the top (``synth_registers.tsv``). Each kept register bit names its RTL variable, and the bench checks each variable
through its hierarchical name. In the netlist run the bench checks the output of every flip-flop. After the clamps
open only the control outputs are checked, because the partitions' datapath registers have no reset and hold X after
the rail returns. The same holds for ``scan_out``, which the stitched chains drive.

X after reset
-------------

The block's RTL starts with every register and memory unknown, with idle inputs. After four cycles ``rst_n`` is
held low for its minimum of 16 cycles. The design's own assertions are off until 48 cycles after the reset ends.
After 100 idle cycles all channels are enabled and both streams run for 3,000 cycles.

The block's control outputs (every ``tvalid``, ``tready`` and ``tlast``, ``axil_phase``, ``sns_iso_ack``,
``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid`` and ``rresp``) and ``chan_rst_n`` are
checked from the second rising edge with ``rst_n`` low, by which the specification has them at their reset
values. The control outputs of each partition (``cell_tready``, ``take_valid``, ``take_last``, ``closed``,
``stat_done``, ``stat_valid``, ``table_ready``, ``res_tvalid`` and ``res_tlast``) are checked from the second
rising edge with ``chan_rst_n`` low after ``rst_n`` has fallen. The partition registers ``chan_rst_n`` once before
its own registers take it.

Threshold flavours and utilisation
----------------------------------

``flow/check/check_cells.tcl`` reads a level's final DEF (``FLOW_STAGE`` names another stage of the flow) and
counts its cells by the suffix of their master (``_R``, ``_L`` or ``_SL``), with taps, fill and decaps aside and
the SRAMs and partitions counted apart. A cell of no flavour is a failure. The top also counts the whole block,
its own cells and eight partitions. The partition's utilisation is the area of its cells, taps and SRAMs over its
core, as the floorplan takes it, so fill and decaps are left out. The target of 53% is stated to a whole percent,
so the figure fails when it rounds to more than 53.

Results
-------

The figures below are from run 019, a ``make signoff`` from a clean checkout, on the
routed levels of commit ``c13ff9f``. Run times are wall-clock times at eight threads,
beside the top's sign-off.

.. list-table:: Results of run 019
   :header-rows: 1
   :widths: 18 46 12 10

   * - Check
     - Figure
     - Result
     - Time
   * - Scan shift, partition
     - 4 chains, 6,850 cycles, every bit as expected
     - pass
     - 5 s
   * - Scan shift, top
     - 36 chains (32 through the partitions, 4 in the top), 7,472 cycles
     - pass
     - 20 s
   * - Isolation, RTL
     - 22,250 cycles with every output and 14,710 register bits (656 variables) checked, no X
     - pass
     - 2 s
   * - Isolation, routed netlists
     - the same cycles with every output and the top's flip-flops checked, no X
     - pass
     - 61 s
   * - X after reset
     - the block's and the partitions' control outputs over 3,121 cycles, no X
     - pass
     - 0 s
   * - SLVT share
     - partition 5,947 of 60,597 cells (9.8%), top 12,262 of 64,745 (18.9%), whole block 59,838 of
       549,521 (10.9%)
     - pass
     -
   * - Partition utilisation
     - 53.0% (10,040.9 um² of cells and taps, 11,938.1 um² of SRAMs, core 143.856 x 288.360 um), 53% when
       rounded
     - pass
     -
   * - UPF names
     - 120 named, none missing
     - pass
     -

Run 010, on the earlier outline, read 56.1% of utilisation with about 11,450 hold
buffers; run 011 gives the cause and the fix. Each check's bad input, run by the same
target, failed with the line that the section *Bad inputs* gives.

Flat timing
-----------

``flow/check/flat_timing.tcl`` links the top's netlist with the partition's routed netlist (``final.v``) in each
``u_chan<c>``, from Liberty alone, and reads the top's SPEF and the partition's SPEF once for each instance. It
then reads the top's hand-off constraints of the mode and corner with the clocks propagated (*Niamey-SIC
hand-off*, section *Constraints*). Their port budgets count from the clock latency at the top's own registers,
given as numbers, which is the reference of the top's sign-off and the latency that *Niamey-SIC interface*,
section *Port timing*, requires of the neighbours. The committed constraints would measure the latency again on
the flat block, where the mean takes in the partitions' registers, which are clocked later than the top's. The
top's constraints derate only the
power store's SRAM, so the script gives the partition's ``fakeram_256x64`` the partition's derate too. Each corner
and mode runs in a session of its own, because with several corners loaded a generated clock mixes their
latencies. Setup is judged at SS and hold at FF. The report gives WNS and TNS and the worst path into the
partitions, out of them, within a partition, within the top and at the block's ports, with the full paths across
the boundary.

The check fails on a cell with no Liberty other than taps, fill and decaps, on a loaded net without parasitics
(inside a partition always, in the top once it is routed), on a register clock pin that no clock reaches and on
missing hand-off constraints.

By default the check reads the routed top, its ``final.v`` and the ``final_SS.spef`` or ``final_FF.spef`` of the
session's corner, and the top's own tree. With ``FLAT_STAGE=place``, ``flow/check/flat_estimate.tcl`` writes the
top's netlist and the placement's wire estimate as SPEF from ``place.odb`` instead, and every figure is an
estimate. The placed top has no clock tree, so its clock nets (the port's net and those behind its 330 clock gates)
are replaced by a balanced stand-in. Each partition's root buffer takes the clock at once, and every other clock
pin of the top takes it after the mean latency of a partition's registers below its root, at 50 ps of slew. The
trunk from the corner pin is left out. The stand-in is used only when ``FLAT_ESTIMATE`` is 1, and a routed top
whose clock port still drives registers fails. The placed top has no hand-off constraints, so the estimate reads
the committed constraints, and its port budgets count from the mean over every register under the stand-in.
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` name the top's files, with ``CORNER`` in the SPEF's name standing for
the corner.

Clock tree
----------

``flow/check/clock_tree.tcl`` reads the same flat block, or the routed partition alone, and creates ``clk`` on the
pin with no driver in front of it and no derate. The clock passes the clock gates and the AXI4-Lite divider as
``clk``. Every register and SRAM clock pin is measured, clock gates aside, at the midpoint of its early and late
rising arrival. Insertion delay is the latest arrival, and skew is the latest less the earliest. The flat block
needs the top's tree, so the check fails on the placed top.

Results of the flat checks
--------------------------

The flat timing figures are from run 015, on the routed top (``final.v`` and its extracted SPEF, with its own
tree) that the flow of commit ``ebc1712`` built on the routed partition of run 008, with the partition in its
eight places. The clock tree figures are from runs 017, 018 and 019. No loaded net was left without parasitics. Paths to and
from the SRAMs rest on their typical-only models with the derate, so their slacks are estimates. Each timing
session took 23 to 35 s at two threads.

.. list-table:: Flat timing, run 015
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - Mode, check
     - WNS (ps)
     - TNS (ps)
     - Top to partitions (ps)
     - Partitions to top (ps)
     - Result
   * - ``func``, setup at SS
     - 3.0
     - 0
     - 6.6
     - 132.3
     - pass
   * - ``scan_shift``, setup at SS
     - 731.8
     - 0
     - 3,799.3
     - 3,805.2
     - pass
   * - ``func``, hold at FF
     - 8.1
     - 0
     - 8.1
     - 46.9
     - pass
   * - ``scan_shift``, hold at FF
     - 9.8
     - 0
     - 11.9
     - 46.9
     - pass

The worst setup path is in lane 1 of the projection, from ``twiddle_re[10]`` to
``u_multiplier_ir/high[37]`` (3.0 ps). Within the top the worst runs from ``part_n[0][10]`` to
``g_sum.product_n[42]`` in ``u_solver/u_scale/u_im`` (25.6 ps), and at the ports from ``txref_tdata[19]`` to
``u_txref/intake_data[19]`` (27.9 ps). The worst hold path into a partition runs from ``cell_in6_tvalid`` to
``u_chan6/u_input/cell_tready`` (8.1 ps in ``func``, 11.9 ps in ``scan_shift``), and at the ports that end in
the top from ``txref_tvalid`` in ``func`` (12.6 ps) and ``s_axil_rready`` in ``scan_shift`` (12.5 ps). Within the top the worst hold path ends
at a scan input in ``u_txref`` (9.8 ps), and within a partition at a scan input in the regenerator (15.1 ps).

Run 017 read, on its own routed levels, ``func`` setup +4.0 ps and ``scan_shift`` setup +683.2 ps at SS,
and hold +6.9 ps in both modes at FF, the worst hold path within the top, from
``u_regfile/hold_count[7]`` to the scan input of ``u_regfile/hold_count[11]``; its split by
direction was not tabulated. Run 019 reads, on its own routed levels:

.. list-table:: Flat timing, run 019, worst slack by direction (ps)
   :header-rows: 1

   * - Paths
     - ``func`` setup, SS
     - ``func`` hold, FF
     - ``scan_shift`` hold, FF
   * - all
     - +4.0
     - +6.6
     - +6.6
   * - top to partitions
     - +15.1
     - +14.8
     - +14.0
   * - partitions to top
     - +78.6
     - +35.7
     - +35.7
   * - within the top
     - +23.8
     - +6.6
     - +6.6
   * - within a partition
     - +4.0
     - +15.1
     - +15.1
   * - at the block's ports
     - +27.9
     - +48.3
     - no path listed

``scan_shift`` setup at SS reads +683.1 ps, at ``sns_iso_ack``. The worst setup path is in lane 1 of
partition 3's projection, from ``twiddle_re[3]`` to ``u_multiplier_rr/low[26]``, and the worst hold path
runs within the top from ``u_solver/u_mac/op_sum[0][14]`` to the scan input of ``u_solver/vector_held[8]``.

Under the committed constraints the build of run 015 failed hold in ``scan_shift`` by 5.5 ps (−22.0 ps in all) on
five AXI4-Lite outputs, because the helper's mean then took in the partitions' registers, which made a
partition register the reference. Run 015 gives the paths and the figures before and after.

.. list-table:: Clock tree, runs 017, 019 and 029 and the trial build of run 018
   :header-rows: 1
   :widths: 16 10 22 14 14 12

   * - Design
     - Corner
     - Clock pins
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - flat block, run 017
     - SS
     - 122,328
     - 543.7
     - 113.6
     - fail
   * - flat block, run 017
     - FF
     - 122,328
     - 390.1
     - 103.4
     - fail
   * - flat block, run 018 (trial)
     - SS
     - 122,328
     - 525.3
     - 65.3
     - pass
   * - flat block, run 018 (trial)
     - FF
     - 122,328
     - 369.5
     - 66.4
     - pass
   * - flat block, run 019
     - SS
     - 122,328
     - 553.3
     - 77.0
     - pass
   * - flat block, run 019
     - FF
     - 122,328
     - 396.5
     - 80.0
     - pass
   * - flat block, run 029
     - SS
     - 122,719
     - 525.0
     - 83.5
     - pass
   * - flat block, run 029
     - FF
     - 122,719
     - 371.8
     - 73.1
     - pass
   * - partition alone, run 017
     - SS
     - 13,452
     - 218.8
     - 34.8
     - pass
   * - partition alone, run 017
     - FF
     - 13,452
     - 155.5
     - 31.4
     - pass

In run 017 the clock tree check fails on the flat block at both corners, with the top's own
registers at both ends: at SS the earliest is a clk_axil register of the register file
(430.2 ps) and the latest one under the solver's clock gates (543.7 ps). The insertion delay
meets the 595 ps limit. Run 016 read 107.7 ps at SS and 70.1 ps at FF. The report now names
each group's earliest and latest pin. Run 018 found two causes, a supply pair of the top's
M6 grid on the trunk's centre line and clk_axil's byte-gated registers clocked a gate and a
tree behind its free ones, and on a trial build with both mended the check passed at both
corners. Run 019, the ``make signoff`` of commit ``c13ff9f`` with both mended and the route
stage's wide rule on the nets that cross a partition, passes at both corners: at SS the
earliest pin is the strip register ``cell_tready_port[0]`` (476.2 ps), padded 40 ps ahead of
the partitions' mean for the port skew, and the latest a register under the solver's clock
gates (``u_solver/u_scale/g_root[5].u_word/held_n[13]``, 553.3 ps); at FF the earliest is a
register of the solver's inputs (316.5 ps) and the latest a partition's statistics register
(392.5 ps). Run 010, on the earlier trunk and partition tree, read 669.4 ps of insertion and
76.8 ps of skew at SS.

Run 029, release 1.4's ``make signoff``, passes at both corners. At SS the earliest pin is the strip register
``cell_tready_port[5]`` (441.5 ps) and the latest a partition's statistics register
(``u_chan6/u_grid/statistics_word[75]``, 525.0 ps); at FF the earliest is a register of the solver's inputs
(``u_solver/u_inputs/g_rhs[25].u_word/held_n[7]``, 298.7 ps) and the latest the same partition register
(367.8 ps). The top's skew stage takes the registers under the solver's clock gates, which the clock stage leaves
after the partitions' latest on the routes, back to it (*Niamey-SIC floorplan and clocking*, section *Top routing
and ECO*). The partition alone reads the same as in run 017.

Both checks were also seen to fail on bad inputs that are not kept. Flat timing failed with a slack floor of
1,000 ps on the passing ``scan_shift`` setup run, on a missing top SPEF, and on a partition netlist without the
leaf clock buffer ``clkbuf_leaf_66_clk`` (392 register clock pins without a clock). The clock tree check failed
on the partition with a skew limit of 20 ps and on the same netlist without the leaf buffer (49 clock pins
without a clock).

Hand-off views
--------------

``flow/check/view_timing.tcl`` runs twice for each corner. Its flat session reads the block as the flat timing
check does, with the constraints that the views were written with, and records every port arc. Its view session
times the Liberty as a single cell under the same conditions and compares. ``flow/check/view_pins.py`` compares
the LEF with the GDS and the netlist. *Niamey-SIC hand-off*, section *Checks of the top's views*, gives the
conditions, the bound of 8 ps and how it is derived, and the results on run 019's hand-off (worst 6.0 ps at SS,
4.4 ps at TT and 4.0 ps at FF, every pin as in the GDS and the netlist). The target takes about 70 s at four
threads.

Release 1.1 with the turnaround ECO
-----------------------------------

Release 1.1's top, release 1.0's routed top with the turnaround ECO, was checked by ``make eco-checks`` at commit
``4da657f`` (tag ``v1.1``). These are the ECO's own checks, kept in ``eco/turnaround/checks.mk``, which ran the
checks above on the ECO's patched sources and routed top with release 1.0's partition in its eight places. Their
figures are in run records 020 to 023. The checks above now run on the top that the flow builds from ``rtl/``,
which holds the turnaround register.

Bad inputs
----------

Every target runs its check once more on a bad input, after the good runs, and fails when that run passes or
fails without the line expected. A bad input that is a file is written by hand and kept in ``tests/cases``. The
others tighten one bound through a variable that the check reads, and the Makefile sets it for that run only. The
output of each bad run is kept in a folder of its own under ``build/checks``, named after the case.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 16 50 34

   * - Target
     - Bad input
     - Line expected
   * - ``check-scan``
     - the partition's netlist with one flop in the middle of chain 1 (position 1,680) wired to the scan input of
       the flop before it, so the chain loses a stage (``tests/cases/scan/skipped_flop.tsv``, applied by
       ``tests/scan/break_link.tcl``)
     - ``FAIL chain on scan_in[1]:``
   * - ``check-isolation``
     - the RTL with the clamp of partition 3's ``res_tvalid`` held open (``tests/cases/isolation/open_clamp.sv``)
     - a ``FAIL cycle`` line of ``X on outputs`` with ``res_tvalid 0000x000``
   * - ``check-isolation``
     - the RTL with the enable of clamp 7 of partition 5 held at 1, as the sign-off command's surviving mutant 11
       of run 019 holds it (``tests/cases/isolation/open_clamp_enable.sv``)
     - ``FAIL cycle`` with ``X in 1 registers of the top`` (the top's ``chan_held``)
   * - ``check-isolation``
     - the RTL with every clamp of partition 4 open whenever the top is out of reset, whatever the sequencer
       requests, as the surviving mutant of the second draw (``--seed 2``) that reads ``clamp_request`` as 0 in
       ``clamp_open`` holds them in the tops of releases 1.0 and 1.1
       (``tests/cases/isolation/open_clamp_request.sv``)
     - a ``FAIL cycle`` line of ``X on outputs`` with ``res_tvalid 000x0000``
   * - ``check-isolation``
     - the routed netlists with the output of the clamp gate of partition 3's ``res_tvalid``
       (``g_edge[3].g_clamp[79].u_clamp/u_and``) forced to follow the gate's input from the partition, as an
       enable held at 1 would (``tests/cases/isolation/open_clamp_netlist.sv``)
     - a ``FAIL cycle`` line of ``X on outputs`` with ``res_tvalid 0000x000``
   * - ``check-xprop``
     - the register file's ``bvalid_q`` held unknown through its reset and then left to its own logic, as if it
       had no reset (``tests/cases/xprop/bvalid_reset.sv``)
     - a ``FAIL cycle`` line of ``X on AXI4-Lite outputs`` with ``bvalid x``
   * - ``bench``
     - the workload on a copy of its case in ``build/bench/wrong_residual`` whose ``res0.hex`` has the last digit of
       line 1,000 (channel 0, CPI 0, cell 999) raised by one (``c`` to ``d``), read through ``+cases``
     - ``error: cycle`` and ``1 residuals wrong; first: res_out0 CPI 0 cell 999``
   * - ``check-cells``
     - the partition's routed DEF against an SLVT share of 1% (``CELLS_SLVT_LIMIT=1``)
     - ``FAIL niamey_chan:`` and the counts, ending ``above 1.0%``
   * - ``check-flat``
     - ``scan_shift`` setup at SS against a slack floor of one shift period, 10,000 ps
       (``FLAT_SLACK_FLOOR=10000``)
     - ``flat timing scan_shift SS setup:`` and the slacks, with ``FAIL``
   * - ``check-clock-tree``
     - the routed partition alone at SS against an insertion limit of 100 ps (``CLOCK_INSERTION_LIMIT=100``)
     - ``insertion`` and the delay, then ``ps over 100.0 ps``
   * - ``check-views``
     - a copy of the top's SS Liberty whose setup table for a rising ``cell_in0_tlast`` is 20 ps longer
       (``tests/cases/views/changed_arc.tsv``, applied by ``tests/views/change_arc.tcl``)
     - ``FAIL cell_in0_tlast setup rise at`` and the figures, ending ``over 8.0 ps``
   * - ``check-views``
     - a copy of the top's LEF with the pin of ``res_out0_tdata[16]`` moved 0.048 um north, one M4 track
       (``tests/cases/views/moved_pin.tsv``, applied by ``tests/views/move_pin.tcl``)
     - ``FAIL M4: pin res_out0_tdata[16] is`` and both shapes
   * - ``check-chan``
     - the placed partition against a utilisation tolerance of 0 points (``FLOORPLAN_UTILISATION_TOLERANCE=0``)
     - ``FAIL utilisation`` and the figure
   * - ``check-upf``
     - the power intent with four names that the RTL lacks (``tests/cases/upf/wrong_names.upf``)
     - ``upf names: 11 named, 4 missing``

The bad input of the scan check breaks the netlist and leaves the chain record as the flow wrote it, because the
bench takes only each chain's length and polarity from the record. A record with two flops of a chain swapped
would therefore pass.
