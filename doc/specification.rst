Niamey-SIC specification
========================

Niamey-SIC removes the residual self-interference from the sensing receive grid of a monostatic ISAC radio
unit. Eight receive channels each deliver one cell every two core cycles. For every channel the block divides
each cell by its transmit symbol, keeps the coherent processing interval (CPI, 256 comb subcarriers by 16 OFDM
symbols) in a ping-pong grid buffer, fits a leakage model of eight near-range zero-Doppler taps in a linear and a
third-order term, and subtracts the regenerated leakage from the buffered grid. The residual grid leaves one cell a
cycle per channel.

The block is built in ASAP7 for a core clock of 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C), with hold
also checked at FF. The bit-accurate arithmetic is given in *Niamey-SIC arithmetic*, the solver's in
*Niamey-SIC Cholesky solver*, the ports and registers in *Niamey-SIC interface*, and the floorplan and clocking in
*Niamey-SIC floorplan and clocking*.

Levels
------

The design has two levels. The channel partition ``niamey_chan`` is hardened once and placed eight times
(``u_chan0`` to ``u_chan7``) on the switched supply ``VDD_SNS``. The top ``niamey`` is always on (``VDD``) and
holds the shared units, the isolation clamps and the power sequencer. Channel c is served by ``u_chan<c>``.
Channels 0 to 3 form the north row and 4 to 7 the south row, each numbered west to east.

.. list-table:: Levels and names
   :header-rows: 1

   * - Item
     - Name
   * - Block (top level)
     - ``niamey``
   * - Channel partition
     - ``niamey_chan``, parameter ``LANES`` (projection lanes, 2 or 3, default 2)
   * - Modes
     - ``func``, ``scan_shift``
   * - Clocks
     - ``clk`` (941 ps), ``clk_axil`` (``clk`` divided by two, 1,882 ps); ``clk`` at 10 ns in ``scan_shift``
   * - Supplies
     - ``VDD`` (always on), ``VDD_SNS`` (switched, the partitions), ``VSS`` (shared)

Partition units
---------------

Cells of one channel pass through the partition in this order.

Input stage
   A skid FIFO of eight cells holds ``tdata``, ``tuser`` and ``tlast``. ``cell_tready`` is high while the FIFO
   has room and the partition is out of reset. Every accepted cell is reported to the top's join as a credit
   (``take_valid``, with ``take_last``). The join then either pops the head with a transmit symbol for division or
   discards it. Framing is counted by the join in the top from these reports.

Division unit
   The cell is multiplied by the conjugate symbol on four 16 x 20 multipliers, scaled by the symbol's reciprocal
   power mantissa and exponent, rounded and saturated to 16-bit I and Q, or coded as excluded. Four consecutive
   quotients of one symbol are packed into a 128-bit word and written to the grid.

Grid buffer
   Two banks of four ``fakeram_256x128`` hold one CPI each. A word holds four consecutive subcarriers of one
   symbol. The write bank toggles when a CPI closes (its cell 4095 is written), and a dropped partial CPI is
   overwritten by the next one. Reads from the statistics pass and the regenerator take priority, and writes wait
   in a one-word buffer, which the write rate of one word every eight cycles always drains.

Statistics pass
   Started by the top after the CPI closes, it reads one word a cycle in blocks of 16 subcarriers and accumulates
   S0, S1, Q0, Q1 and Q2 for each subcarrier. Block b (b = 0 to 15) is read symbol by symbol, words b, b+16, b+32
   and b+48 of each symbol in that order. The top supplies the power codes of each word in the same cycle,
   ``pstat_code`` carrying the four cells' codes in bytes 0 to 3 by subcarrier, and raises ``pstat_valid`` for the
   first word seven cycles after ``stat_start``. A block is read in 64 cycles and followed by 16 idle cycles, so
   the pass takes 1,280 cycles.

Projection lanes
   ``LANES`` complex multiply-accumulators fold the four quarter-band subcarriers and project each block onto the
   twiddles, giving the 16 cross products and the 24 Gram lags. A block's 148 multiply-accumulates take 74 cycles
   at two lanes, inside the block's 80 cycles. The 40 complex results are held until the solver streams them.

Regenerator
   It latches the 16 returned coefficients. Once its own subtraction of the previous CPI has ended it builds the
   leakage responses H1 and H3 of all 256 subcarriers on the lanes' multipliers into its ``fakeram_256x64`` (512
   cycles, on two of the lanes whatever ``LANES``) and raises ``table_ready``. The subtraction then streams
   Z - H1[k] - p H3[k] for the 4,096 cells, one a cycle, paced by the top's power-code stream.

Top units
---------

Transmit-reference intake and join
   The reference symbol's power P, the normalised reciprocal mantissa R, the exponent e and the power code p are
   computed in a pipeline. A symbol is issued to every channel in the join, together with each channel's pop,
   only when each of them holds a cell, at most once every two cycles. The broadcast is registered every two
   partitions along the spine and reaches every partition with the same latency.

Power store
   Two ``fakeram_256x128`` keep the power codes of two CPIs, 16 codes a word. Each is refilled behind the
   regenerator's read pointer like a grid bank. It feeds the statistics stream (four codes a cycle) and the
   regenerator stream (one code a cycle) in lock step to all channels.

Sequencer
   When a CPI closes, the set of channels that closed it (its members) is latched, and that set, not the current
   join membership, governs the CPI's statistics, solves, builds and subtraction. Statistics start in all members
   together once every member has reported its close and the previous CPI's last build has ended. The solver then
   takes the members in channel order. The subtraction starts in all members together once every member has its
   table and the previous subtraction has ended.

Cholesky solver
   The solver loads a channel's 40 results, assembles the 16 x 16 Hermitian Gram matrix from the lags, adds the
   channel's diagonal loading, factors it with the right-hand side appended, substitutes and returns 16 complex
   coefficients. A failed pivot returns 16 zero coefficients and sets the channel's pivot-failure bit, so that
   channel's residuals leave unsubtracted and the other channels carry on.

Coefficient return
   One bus reaches all partitions, tagged with the channel number.

Register file
   An AXI4-Lite slave on ``clk_axil`` holds the channel enables, the loading of each channel, ``PWR_SHIFT``, the
   stall limit, sticky status and CPI counters.

Turnaround monitor
   Added in release 1.1. It watches the stream ports and the closes, counts each CPI's turnaround by the rule in
   *Niamey-SIC interface* (section *Turnaround register*), and gives the register file the last and the largest
   figure. It counts the cycles since the last ``tlast`` at position 4,095, the only one that ends a CPI, of each
   channel and of the reference, and at a CPI's close starts a count for the CPI from the later of the
   reference's and the earliest member's. Positions are counted as the cells and symbols are taken, and a
   ``tlast`` elsewhere, such as a one-cell CPI taken just after the close, leaves the count. The reference's
   intake holds at most eight symbols that have not been issued, so its next ``tlast`` at position 4,095 is taken
   at least 4,089 symbols after the close, and one count serves the reference. A channel's next one is 4,096
   cells away. Two CPIs can be in flight, so it keeps two counts for them.

Power sequencer and clamps
   The sequencer drives the clamp enable, the partitions' reset ``chan_rst_n`` and ``sns_iso_ack``. Every
   partition output passes an AND gate with the inverted clamp enable in the always-on region.

Timeline and turnaround
-----------------------

All active channels run in lock step. Cycle counts are taken after the last cell of CPI n at ``LANES`` = 2.

.. list-table:: Turnaround budget
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - Division and the last grid write
     - 16
     - 16
   * - Statistics and projection (16 blocks of 80 cycles, then the last block's projection)
     - 1,360
     - 1,376
   * - Eight solves in turn, at most 700 each
     - 5,600
     - 6,976
   * - Last coefficient return
     - 16
     - 6,992
   * - Last channel's build
     - 512
     - 7,504
   * - Subtraction of 4,096 cells
     - 4,096
     - 11,600

The bound is 12,288 cycles from the last cell of a CPI in to its last residual out. The grid bank is the harder
bound. CPI n+2 starts writing bank n at cycle 8,192, one word every eight cycles, while the regenerator reads it
one word every four cycles from cycle 7,504, so its reads stay ahead. The power store is refilled the same way.
The solves of CPI n+1 start at about cycle 9,570 and a channel's returned coefficients wait in its regenerator
until its subtraction of CPI n has ended.

The join's rate limit keeps consecutive CPIs at least 8,192 cycles apart, so legal traffic never meets the
interlocks. They remain as backstops, and each hold is counted in ``OVERRUN`` with the inputs held:

- cell i of reference CPI m is not issued while CPI m-2 is not fully subtracted and its subtraction has not passed
  cell i + 16;
- cell 0 of CPI m+1 is not issued while every member of CPI m has reported its close but CPI m's statistics have
  not started, or while CPI m and CPI m-1 both wait for their statistics. The statistics start in the cycle in
  which the sequencer takes the CPI, and from that cycle on cell 0 is not held for it.

Peak activity
~~~~~~~~~~~~~

``VDD_SNS`` peaks while every channel subtracts CPI n, CPI n+2 arrives, and the statistics pass and lanes work on
CPI n+1 (about cycles 8,200 to 9,500 after CPI n closes). ``VDD`` peaks while the solver works on CPI n+1 and the
channels still subtract CPI n (about cycles 9,500 to 11,500). The workload prints the bounds of both windows, and
each level's power and IR drop are taken over its own window.

Join and framing
----------------

Each stream, the reference and each channel, has a position (cell 0 to 4,095) and a CPI number, both zero after
reset. A channel's position and number advance with its own delivered cells, the reference's with its accepted
symbols. A channel's CPI number counts its ``tlast`` cells.

A channel is a member of the join when its ``CHAN_ENABLE`` bit is set and it has joined. A waiting channel joins
only at a CPI boundary of the reference, before the reference's cell 0 of CPI m is issued, and only if its own next
cell is its cell 0 of CPI m by its position and number, whether or not that cell has arrived. Until that cell
arrives, the channel holds the issue of cell 0 and times out like any stalled member, so an enabled channel whose
source never sends after reset times out at CPI 0. A member whose cell is late holds the join in the same way. A
waiting, enabled channel whose number is below m discards whole CPIs of its own until the numbers match. One whose
number is above m holds its cells until the reference reaches its number. A disabled channel holds its cells and
discards nothing.

The join issues a symbol, with a pop to every member, when the reference and every member hold a cell, and at most
once every two cycles. With no member the reference is still accepted at that rate, so CPI numbers stay aligned.

A channel leaves the join at once, and its partial CPI is dropped, in these cases:

.. list-table:: Leaving the join
   :header-rows: 1

   * - Cause
     - Status
     - Renumbering
   * - The reference holds a symbol and the channel has held no cell for ``STALL_LIMIT`` consecutive cycles,
       whatever the other members hold
     - ``STATUS`` stall bit of the channel
     - exact: it discards through its ``tlast`` and rejoins at the reference CPI with its own number
   * - Its ``CHAN_ENABLE`` bit is cleared
     - none
     - exact
   * - A ``tlast`` at a position other than 4,095, or position 4,095 without ``tlast``. The error is found as the
       cell enters the FIFO, up to eight cells ahead of the join, so the CPI in the join is dropped even when its
       queued cells complete it
     - ``STATUS`` framing bit of the channel
     - unknown: it discards through the misplaced ``tlast`` itself, or through the next ``tlast`` when one is
       missing, then takes the number of the reference's next boundary. The join counts the erroneous cells held
       in the channel's FIFO, and the discard runs through the last of them, so each is an error of its own.
   * - A framing error on the reference
     - ``STATUS`` bit 8
     - every member leaves as after a framing error; the reference's number continues after its ``tlast``

A channel that leaves during CPI n+1 still receives every residual of CPI n, because CPI n's members were latched
at its close. A channel that rejoins at CPI n+1 is not a member of CPI n and does not delay it.

Power sequence
--------------

``sns_iso_en`` and ``sns_pgood`` are asynchronous levels, each synchronised by two flops that are not scanned.

.. list-table:: Power sequencer states
   :header-rows: 1

   * - State
     - Clamps
     - ``chan_rst_n``
     - ``sns_iso_ack``
     - Leaves when
   * - ``RUN``
     - open
     - high
     - low
     - ``sns_iso_en`` is high, to ``DRAIN``
   * - ``DRAIN``
     - open
     - high
     - low
     - every closed CPI has sent its last residual, to ``CLAMP``
   * - ``CLAMP``
     - closed
     - high
     - low
     - after one cycle, to ``OFF``
   * - ``OFF``
     - closed
     - low
     - high
     - ``sns_pgood`` is high and ``sns_iso_en`` is low, to ``WAKE``
   * - ``WAKE``
     - closed
     - low
     - high
     - after 32 cycles, to ``OPEN``, or at once to ``OFF`` when ``sns_pgood`` is low or ``sns_iso_en`` is high
   * - ``OPEN``
     - closed
     - high
     - high
     - after 4 cycles the ack falls, to ``RUN``, or at once to ``OFF`` when ``sns_iso_en`` is high

The clamps take the sequencer's request through a register beside each partition, so they close as ``CLAMP``
begins and open one cycle after ``RUN`` begins. On entering ``DRAIN`` the join closes at once. Every channel
leaves, its partial CPI is dropped and ``txref_tready`` falls. The closed CPIs are processed to their last
residual, so the ack follows the request within about 12,300 cycles, after which the rail may drop. In ``OFF`` the top's lock-step state is held in reset. The
recovery is started by levels, so a request that is acknowledged and then withdrawn while the rail stays up
returns the block to ``RUN``. After recovery the channels rejoin at the next reference boundary, as after a
framing error. A power sequence sets no status bit. While ``scan_en`` is high the clamp enable is forced low, and
scan shift requires ``VDD_SNS`` on.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. The top divides it by two with a clock gate whose enable register toggles
every cycle, which gives ``clk_axil`` with rising edges on the core's edges and the same tree, so paths between the
two clocks are timed as synchronous. The enable register leaves on ``axil_phase``, which is 1 in the core cycle
before each rising edge of ``clk_axil``. The divider restarts with every reset, so a master must read the phase
after each.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - Clears
   * - ``rst_n``
     - port, asserted asynchronously, released through a two-flop synchroniser
     - 16 ``clk`` cycles
     - every register of the block, the partitions through ``chan_rst_n``, the divider, the register file
   * - ``chan_rst_n``
     - driven by the power sequencer, synchronous
     - 32 ``clk`` cycles, as the sequencer drives it
     - every register of one partition with a reset (FIFO, pointers, banks, accumulators' control, regenerator)

The minimum of ``rst_n`` covers the synchroniser (2 cycles), the divider (2 cycles), the sequencer's own hold of
``chan_rst_n`` (32 cycles, which it counts after ``rst_n`` is released) and the deepest pipeline the reset must
flush; datapath registers have no reset and are qualified by reset valid bits. ``chan_rst_n`` alone resets the
partitions only. It is asserted by the sequencer in ``OFF`` and ``WAKE``, and for 32 cycles after ``rst_n``. The
top's lock-step state is reset with it, and the clamps stay closed until 5 cycles after it ends.

No port accepts a transfer while the logic behind it is in reset or clamped. Every ready falls as ``rst_n`` is
asserted, through a gate with the reset at its port, without waiting for a clock edge. ``cell_in<c>_tready`` and
``txref_tready`` are low in reset, in ``DRAIN`` and while the clamps are closed; ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low while ``rst_n`` is asserted or its synchroniser has not released.

Scan
----

Each partition has four chains and the top four, so no chain crosses rails. Scan ports are declared in the RTL at
both levels (outputs tied low) and the chains are stitched at layout. The reset synchroniser, the two input
synchronisers and the power sequencer's registers are not scanned. In ``scan_shift`` the clock gate is held open,
the clamp enable is forced low by ``scan_en``, and the registers shift on ``clk`` at 100 MHz.

Verification
------------

The self-checking top-level testbench drives the block's ports and checks every residual against the reference
model's expected files, the register behaviour and the power sequence. Its runs are listed in
*Niamey-SIC verification*. The design review findings and the cases that cover them are in
*Niamey-SIC design review*.
