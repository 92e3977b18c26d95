Niamey-SIC checks beside sign-off
=================================

The sign-off command does not shift the scan chains, switch ``VDD_SNS`` off, start the design from an unknown
state or count threshold flavours, and it times the top with the partition as a timing view. Four checks of the
project's own cover the first four, and two more time the block flat and measure its clock tree. Each runs from make, exits
with 1 when its figure misses or when it cannot run (a missing file, a compile error, a crash, a time-out or a
log without its result line), and leaves its log under ``build/checks``. The simulations are four-state and use
the kit's cell models where the kit keeps them, with the project's SRAM and clock gate models from
``rtl/lib/sim``. The simulator's command line is kept in ``tools/``.

.. list-table:: Checks
   :header-rows: 1
   :widths: 16 34 30 20

   * - Target
     - Design under test
     - Reads
     - Passes when
   * - ``check-scan``
     - the placed netlist of each level with its scan flops and chains
     - ``place.odb`` and ``scan_chains.tsv`` of both levels
     - every chain returns its input after its length, with the inversions of its stages
   * - ``check-isolation``
     - the top's RTL and the top's placed netlist, each partition in a model of a switched rail
     - the RTL, the placed netlists, the top's register record from synthesis
     - no X reaches an output or a register of the top while ``VDD_SNS`` is off
   * - ``check-xprop``
     - the block's RTL from the unknown state
     - the RTL
     - no control output is X once the resets have acted
   * - ``check-cells``
     - the placed DEF of each level
     - ``place.def`` of both levels
     - SLVT cells are at most 32% of the cells, and the partition's utilisation is 53%
   * - ``check-flat``
     - the top's netlist with the routed partition in its eight places
     - each level's netlist and SPEF
     - setup slack at SS and hold slack at FF are not negative, in both modes
   * - ``check-clock-tree``
     - the same flat block, and the routed partition alone
     - each level's netlist and SPEF
     - every register and SRAM clock pin is clocked, insertion delay is at most 595 ps and skew at most 100 ps,
       at SS and FF

Scan shift
----------

Each level's netlist is written from its placed database, so it holds the ``SDFH`` scan flops and the stitched
chains. The kit has models of its RVT cells only. ``tests/scan/cell_models.tcl`` writes them again for the LVT
and SLVT names into ``build/checks/cells``, leaving out ``ICGx1``, whose model is the project's.
``tests/scan/chains.tcl`` reads the chain order from ``scan_chains.tsv`` and takes the expected length and
polarity from it. Every stage must be an ``SDFH`` cell in the netlist, and its ``QN`` inverts, so a chain of n
flops inverts when n is odd. At the top the 32 partition chains pass the clamps (AND gates) to ``scan_out``, so
they keep the partition's length and polarity, and the top's four chains follow its own file.

The bench holds ``scan_en`` high, shifts at 100 MHz and leaves every functional input undriven. At the top the
partitions are their own placed netlists, so the whole block is simulated at gate level, and the clamps must be
opened by ``scan_en`` alone because the sequencer's registers hold X. Each chain takes ``0011`` repeated (offset by
the chain's number) for its length plus 64 cycles, then zeros with a single one. Every bit at ``scan_out`` is
compared from the chain's length on, and the single one must come out exactly once.

Isolation with VDD_SNS off
--------------------------

Each ``u_chan<c>`` is replaced by ``tests/isolation/niamey_chan_off.sv``, a module of the same name in the
check's own file list. While the rail is on it passes everything to the partition (the RTL, or the placed
netlist, renamed ``niamey_chan_powered`` in ``build/checks``). While the rail is off every output is X, and every
input of the partition is X too, so the partition wakes with its state lost. Registers start at 0, so every X in
the run comes from a partition.

The bench enables all channels and runs both streams at full rate for 10,000 cycles, which closes one CPI. It
raises ``sns_iso_en``, and the sequencer drains that CPI's 4,096 residuals before ``sns_iso_ack`` rises. The
rail then goes off for 4,000 cycles with ``sns_pgood`` low from the 200th, while the reference and the cells are
still offered and every register is read over AXI4-Lite (``POWER`` must read ``OFF`` with the clamps closed and
the partitions in reset). The rail returns, ``sns_pgood`` rises, ``sns_iso_en`` falls, and 3,000 cycles of
recovery follow, in which both streams must move again.

From the first reset until the clamps open again, every output of the block and every register of the top is
checked for X or Z at each falling edge of ``clk``. The registers of the RTL are taken from synthesis's register
record of the top (``synth_registers.tsv``). Each kept register bit names its RTL variable, and the bench checks
each of the 629 variables (14,710 bits) through its hierarchical name. In the netlist run the bench checks the
output of each of the 14,710 flip-flops. After the clamps open only the control outputs are checked, because the
partitions' datapath registers have no reset and hold X after the rail returns. The same holds for
``scan_out``, which the stitched chains drive.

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

``flow/check/check_cells.tcl`` reads a level's placed DEF and counts its cells by the suffix of their master
(``_R``, ``_L`` or ``_SL``), with taps, fill and decaps aside and the SRAMs and partitions counted apart. A cell
of no flavour is a failure. The top also counts the whole block, its own cells and eight partitions. The
partition's utilisation is the area of its cells, taps and SRAMs over its core, as the floorplan takes it. The
target of 53% is stated to a whole percent, so the figure fails when it rounds to more than 53.

Results
-------

The figures below are from the placed databases of both levels built from the RTL of commit ``673788b``, which
is also the RTL of the checkout in which the checks ran. Run times are wall-clock times at four threads.

.. list-table:: Last results
   :header-rows: 1
   :widths: 18 46 12 10

   * - Check
     - Figure
     - Result
     - Time
   * - Scan shift, partition
     - 4 chains of 3,360 and 3,361 flops, 6,850 cycles, every bit as expected
     - pass
     - 2 s
   * - Scan shift, top
     - 36 chains (32 through the partitions, 4 of 3,672 flops in the top), 7,472 cycles
     - pass
     - 6 s
   * - Isolation, RTL
     - 22,250 cycles with every output and 14,710 register bits checked, 28 rounds of register reads while off,
       no X
     - pass
     - 1 s
   * - Isolation, placed netlists
     - 22,250 cycles with every output and 14,710 flip-flops checked, no X
     - pass
     - 30 s
   * - X after reset
     - 3,121 cycles of the block's and the partitions' control outputs, no X
     - pass
     - 1 s
   * - SLVT share
     - partition 6,217 of 59,647 cells (10.4%), top 11,883 of 58,039 (20.5%), whole block 61,619 of 535,215
       (11.5%)
     - pass
     - 1 s
   * - Partition utilisation
     - 53.5% (9,861.0 um² of cells and taps, 11,938.1 um² of SRAMs, core 142.560 x 285.660 um)
     - fail
     - 1 s

The partition's utilisation is 52.5% at the floorplan, and placement and repair add the point that takes it past
53%.

Each check was seen to fail on a bad input, none of which is kept. The scan check failed on the chain whose
middle flop took its scan input from the flop two places up, at either level. The isolation check failed at
both levels when the clamp of partition 3's ``res_tvalid`` was held open, which put X into ``chan_held`` and on
``res_out3_tvalid``. The X check failed when the reset of the register file's ``bvalid`` was removed, and again
for the input stage's ``cell_tready``. The cell check failed on a partition DEF whose RVT cells were renamed SLVT
(78.6%).

Flat timing
-----------

``flow/check/flat_timing.tcl`` links the top's netlist with the partition's routed netlist (``final.v``) in each
``u_chan<c>``, from Liberty alone, and reads the top's SPEF and the partition's SPEF once for each instance. It
then reads the top's constraints of the mode with the clocks propagated. The top's constraints derate only the
power store's SRAM, so the script gives the partition's ``fakeram_256x64`` the partition's derate too. Each corner
and mode runs in a session of its own, because with several corners loaded a generated clock mixes their
latencies. Setup is judged at SS and hold at FF. The report gives WNS and TNS and the worst path into the
partitions, out of them, within a partition, within the top and at the block's ports, with the full paths across
the boundary.

The check fails on a cell with no Liberty other than taps, fill and decaps, on a loaded net without parasitics
(inside a partition always, in the top once it is routed) and on a register clock pin that no clock reaches.

Until the top is routed, ``flow/check/flat_estimate.tcl`` writes its netlist and the placement's wire estimate
as SPEF from ``place.odb``, and every figure is an estimate. The placed top has no clock tree, so its clock nets
(the port's net and those behind its 330 clock gates) are replaced by a balanced stand-in. Each partition's root
buffer takes the clock at once, and every other clock pin of the top takes it after the mean latency of a
partition's registers below its root, at 50 ps of slew. The trunk from the corner pin is left out. The stand-in
is used only when ``FLAT_ESTIMATE`` is 1, and a routed top whose clock port still drives registers fails. For the
routed top, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` name its files, with ``CORNER`` in the SPEF's name standing
for the corner, and ``FLAT_ESTIMATE`` is 0.

Clock tree
----------

``flow/check/clock_tree.tcl`` reads the same flat block, or the routed partition alone, and creates ``clk`` on the
pin with no driver in front of it and no derate. The clock passes the clock gates and the AXI4-Lite divider as
``clk``. Every register and SRAM clock pin is measured, clock gates aside, at the midpoint of its early and late
rising arrival. Insertion delay is the latest arrival, and skew is the latest less the earliest. The flat block
needs the top's tree, so the check fails on the placed top.

Results of the flat checks
--------------------------

The flat timing figures are from the top's placed database (``place.odb`` of 23 December, with placement
estimates and the stand-in tree) and the routed partition (``final.v`` and its extracted SPEF). They are
estimates. The placed top has had no hold repair, which comes after its tree. Each session took about 20 s and
3 GB at four threads.

.. list-table:: Flat timing, placed top (estimate)
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - Mode, check
     - WNS (ps)
     - TNS (ps)
     - Top to partitions (ps)
     - Partitions to top (ps)
     - Result
   * - ``func``, setup at SS
     - -10.9
     - -65.9
     - -7.8
     - 49.5
     - fail
   * - ``scan_shift``, setup at SS
     - 720.2
     - 0
     - 3,995.3
     - 3,926.4
     - pass
   * - ``func``, hold at FF
     - -35.8
     - -3,106.1
     - 16.9
     - 26.8
     - fail
   * - ``scan_shift``, hold at FF
     - -35.8
     - -3,285.1
     - 16.9
     - 26.8
     - fail

The worst setup path is the solver's scaling product within the top (-10.9 ps). The worst path into a partition
runs from ``spine_partition[110]`` through seven repair buffers of the spine and three hold buffers inside
partition 7 to ``pstat_code_q[30]`` (-7.8 ps). Every hold miss at FF is in the top, at input ports that reach their
first register with no hold buffer (``txref_tdata`` and the AXI4-Lite inputs, -35.8 ps) and between the top's own
registers (-6.7 ps).

.. list-table:: Clock tree of the routed partition alone
   :header-rows: 1
   :widths: 16 18 18 18 16

   * - Corner
     - Clock pins
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - SS
     - 13,443 registers and 9 SRAMs
     - 239.3
     - 37.0
     - pass
   * - FF
     - 13,443 registers and 9 SRAMs
     - 168.0
     - 30.4
     - pass

The flat clock tree is not measured yet, because the top has no tree. Each partition run took 2 s.

Both checks were seen to fail on bad inputs, none of which is kept. Flat timing failed with a slack floor of
1,000 ps on the passing ``scan_shift`` setup run, on a missing top SPEF, and on a partition netlist without the
leaf clock buffer ``clkbuf_leaf_66_clk`` (392 register clock pins without a clock). The clock tree check failed
on the partition with a skew limit of 20 ps and on the same netlist without the leaf buffer (49 clock pins
without a clock).
