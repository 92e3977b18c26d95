Niamey-SIC checks beside sign-off
=================================

The sign-off command does not shift the scan chains, switch ``VDD_SNS`` off, start the design from an unknown
state or count threshold flavours. Four checks of the project's own cover these. Each runs from make, exits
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
