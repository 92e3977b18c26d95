Niamey-SIC interface
====================

This chapter gives everything that is seen at the block's ports and registers. Formats of the data are those of
*Niamey-SIC arithmetic*. All ports are synchronous to ``clk`` unless the table says otherwise.

Ports
-----

.. list-table:: Block ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps, at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - block reset, active low, at least 16 cycles
   * - ``cell_in<c>_tdata``
     - in
     - 32
     - ``clk``
     - received cell of channel c (I in bits 15:0, Q in 31:16)
   * - ``cell_in<c>_tvalid``, ``_tlast``, ``_tuser``
     - in
     - 1
     - ``clk``
     - ``tlast`` on cell 4,095 of a CPI, ``tuser`` marks an overranged cell
   * - ``cell_in<c>_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``txref_tdata``
     - in
     - 40
     - ``clk``
     - transmit symbol (I in bits 19:0, Q in 39:20)
   * - ``txref_tvalid``, ``txref_tlast``
     - in
     - 1
     - ``clk``
     - ``tlast`` on symbol 4,095 of a CPI
   * - ``txref_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``res_out<c>_tdata``
     - out
     - 32
     - ``clk``
     - residual of channel c (I in bits 15:0, Q in 31:16)
   * - ``res_out<c>_tvalid``, ``_tlast``, ``_tuser``
     - out
     - 1
     - ``clk``
     - no ``tready``: the sink takes one cell a cycle; ``tuser`` marks an excluded cell
   * - ``s_axil_*``
     - in/out
     - AXI4-Lite, 12-bit address, 32-bit data
     - ``clk_axil``
     - register access
   * - ``axil_phase``
     - out
     - 1
     - ``clk``
     - 1 in the core cycle before each rising edge of ``clk_axil``
   * - ``sns_iso_en``
     - in
     - 1
     - asynchronous
     - request to isolate and power down the partitions
   * - ``sns_pgood``
     - in
     - 1
     - asynchronous
     - ``VDD_SNS`` is good
   * - ``sns_iso_ack``
     - out
     - 1
     - ``clk``
     - the partitions are clamped and in reset, the rail may drop
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``clk``
     - chains 4c to 4c+3 in partition c, chains 32 to 35 in the top

The AXI4-Lite port has ``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and
``rready``, without ``prot``. ``clk_axil`` is not a port. A master on a half-rate clock aligns itself by
``axil_phase``, which it reads as a steady 1 when aligned and a steady 0 when a core cycle off.

Port timing
~~~~~~~~~~~

Every port budget counts from a clock latency that the block's neighbours must give their own clocks, not from
the ``clk`` pin. The latency is the mean arrival of ``clk`` at the top's own registers on the routed block, and
``clk_axil`` has its own, measured in the same way at the registers that it clocks. The registers inside the
partitions, the SRAMs and the clock gates are left out, because the top is timed with the partitions as blocks,
whose timing views carry their own clock latency. The latency is read at the register nearest the mean, whose
late arrival counts for the maximum delays and whose early arrival counts for the minimum delays. The budgets
below hold when the neighbours' clocks arrive with these latencies, and the hand-off constraints give them as
numbers for each mode and corner. The block's insertion delay is at most 595 ps.

.. list-table:: Port budgets (``func``, SS)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``cell_in*``
     - 376 ps
     - 376 ps
   * - ``txref_*``
     - 470 ps
     - 470 ps
   * - ``res_out*``, ``axil_phase``
     -
     - 423 ps
   * - ``s_axil_*`` (against ``clk_axil``)
     - 847 ps
     - 847 ps

Streams
-------

The cell inputs and the reference are AXI4-Stream: a transfer happens in a cycle where ``tvalid`` and ``tready``
are both high. The block accepts at most one symbol every two cycles on the reference. A channel in the join is
paced by the join, at one cell every two cycles on average, and its eight-cell FIFO can take up to eight cells
back to back. A source that offers a cell every cycle is held back by ``tready``. A channel outside the join that
discards takes up to one cell a cycle, so that it catches up with the reference, and a channel that waits holds
its cells, with ``tready`` low once its FIFO is full.

A residual burst is 4,096 cells in index order with ``tvalid`` high in every cycle and ``tlast`` on the last. The
bursts of all member channels of a CPI start in the same cycle. An excluded cell leaves as zero with ``tuser``
high.

Every ``tready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid`` falls as ``rst_n`` falls, without waiting for a clock edge, so no transfer is taken into the
reset. The other outputs take their reset values within two ``clk`` cycles of ``rst_n`` falling, because only the
reset synchroniser is reset asynchronously.

``cell_in<c>_tready`` and ``txref_tready`` are low while ``rst_n`` or the channel's partition is in reset, while the
partitions are clamped, and from ``sns_iso_en`` until the recovery has ended.

Registers
---------

The registers are 32 bits wide at word addresses. Address bits 1:0 are ignored. Unmapped addresses read 0 and
ignore writes, and bits outside the fields read 0 and ignore writes. Every response is OKAY. A write takes the
bytes whose ``wstrb`` bit is set. Writable values take effect in the core within four core cycles of the write
response.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E53_0101
     - identification (0x4E53_0100 in release 1.0)
   * - 0x004
     - ``CHAN_ENABLE``
     - RW
     - 0
     - [7:0] channel enables
   * - 0x008
     - ``PWR_SHIFT``
     - RW
     - 16
     - [5:0] shift of P for the power code. A symbol's code takes the ``PWR_SHIFT`` in effect four cycles after
       the symbol's transfer, even while the join holds the symbol
   * - 0x00C
     - ``STALL_LIMIT``
     - RW
     - 256
     - [15:0] join time-out in core cycles; 0 disables the time-out
   * - 0x010
     - ``STATUS``
     - W1C
     - 0
     - [7:0] framing error of channel c, whether or not it is a member, [8] framing error on the reference,
       [23:16] stall time-out of channel c
   * - 0x014
     - ``PIVOT_STATUS``
     - W1C
     - 0
     - [7:0] pivot failure of channel c
   * - 0x018
     - ``OVERRUN``
     - W1C (bits 1:0), RO (31:16)
     - 0
     - [0] a grid or power-store write was held, [1] a CPI closed before the previous build ended, [31:16] hold
       events, saturating; a write with bit 0 or 1 set also clears the count
   * - 0x01C
     - ``CPI_IN``
     - RO
     - 0
     - CPIs closed by at least one channel, wrapping
   * - 0x020
     - ``CPI_OUT``
     - RO
     - 0
     - CPIs whose subtraction has ended, wrapping; it counts a CPI within 128 cycles of its last residual
   * - 0x024
     - ``POWER``
     - RO
     - see text
     - [0] ``sns_iso_ack``, [1] clamps closed, [2] partitions in reset, [6:4] sequencer state (0 ``RUN``,
       1 ``DRAIN``, 2 ``CLAMP``, 3 ``OFF``, 4 ``WAKE``, 5 ``OPEN``)
   * - 0x028
     - ``TURNAROUND``
     - RO, cleared by a write (31:16)
     - 0
     - [15:0] ``LAST``, turnaround of the most recent CPI whose last residual has left, [31:16] ``LARGEST``,
       the largest such figure since reset or since the last write to 0x028; both saturate at 0xFFFF. Not
       present in release 1.0, where 0x028 reads 0
   * - 0x040 + 4c
     - ``LOAD<c>``
     - RW
     - 0
     - [23:0] diagonal loading of channel c

Turnaround register
~~~~~~~~~~~~~~~~~~~

The turnaround of a CPI is counted in ``clk`` cycles from its start event to its end event, as the cycle number of
the end event minus that of the start event.

- The end event is the cycle in which the CPI's last residual is presented (``res_out<c>_tvalid`` and
  ``res_out<c>_tlast`` high). The bursts of all member channels start in the same cycle, so they end together.
- The start event is the later of two transfers: the reference's ``tlast`` symbol of the CPI, and the earliest
  ``tlast`` cell among the CPI's member channels. Each is the transfer at position 4,095 that ends the CPI on
  its stream. A misplaced ``tlast`` that is taken later, even in the cycles after the close, does not replace it.

This is the largest figure, over the member channels, of the time from the later of the channel's own last cell
and the reference's last symbol to the channel's last residual, which is how the workload counts
``turnaround_cycles``. Only the CPI's members count, however few they are. A channel that is disabled, waiting or
discarding, or that left the join before the CPI closed, is not a member. A figure above 65,535 cycles is taken
as 0xFFFF.

``LAST`` takes a CPI's figure, and ``LARGEST`` the larger of its own value and that figure, at the ``clk`` edge
that ends the cycle after the end event. A read returns the register as it stands before the edge at which its
data is taken, so a read whose data is taken at any later edge returns the new figures. A CPI that never sends its last residual gives no figure: one dropped by a framing error, by
the join closing in ``DRAIN``, or by a reset. A write to 0x028 clears ``LARGEST`` within four core cycles of its
write response, whatever its data and byte strobes, and leaves ``LAST`` as it is. ``rst_n`` clears both fields. The
power sequence does not: the CPIs closed before ``DRAIN`` send their last residuals and give their figures, the
partial CPIs are dropped, and both fields keep their values through ``OFF``, ``WAKE`` and ``OPEN``.

The reference model computes residuals only and does not model the registers. The testbench takes the expected
figures from its own record of the port events, by the rule above.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table:: Outcome where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and a write of one register accepted in the same ``clk_axil`` cycle
     - the read returns the value from before the write
   * - A W1C write and a hardware set of the same status bit in the same cycle
     - the bit stays set
   * - Write address before write data, or data before address
     - either order is accepted; the write happens when both are held, and ``bvalid`` follows
   * - A second write or read before the first response is taken
     - not accepted until ``bready`` or ``rready`` takes the response, per direction. ``awready`` and ``wready``
       stay low while a write response waits and ``arready`` while a read response waits, so a read can be taken
       while a write response waits
   * - Clearing a ``CHAN_ENABLE`` bit in the cycle in which the channel's time-out is reached
     - the channel leaves once, and the stall bit is set
   * - A time-out and a framing error of one channel in the same cycle
     - the channel leaves once, both bits are set, and it renumbers as after a framing error
   * - Two channels' coefficients, or two channels' statistics
     - never meet: the solver takes the members in channel order
   * - ``sns_iso_en`` rising while a CPI closes
     - a CPI whose cell 4,095 was issued before the join closed is processed; any other is dropped
   * - ``sns_iso_en`` falling before ``sns_iso_ack`` rises
     - the drain completes, the ack rises, and recovery follows at once if ``sns_pgood`` is high
   * - A write to 0x028 whose clear acts in the core cycle in which a CPI's figure is taken
     - the clear acts first: ``LARGEST`` takes that CPI's figure and ``LAST`` takes it as usual
   * - A read of 0x028 whose data is taken at the edge at which a CPI's figure is taken
     - both fields are returned from before that CPI; the two fields of a read always come from the same cycle
   * - Two CPIs in flight at once (the turnaround is longer than the 8,192-cycle CPI interval)
     - each is counted from its own start event, and their figures are taken in CPI order
   * - A member channel that leaves the join after the CPI's close
     - it stays a member of that CPI, and its ``tlast`` cell counts for the start event
   * - A channel that leaves the join before the CPI's close, or rejoins at the next boundary
     - it is not a member of that CPI, and its cells do not count for it
   * - ``rst_n`` while CPIs are counted
     - both fields read 0 after the reset; the CPIs in flight give no figure
   * - A power sequence while CPIs are counted
     - the CPIs closed before ``DRAIN`` give their figures; partial CPIs give none; both fields are kept

Partition interface
-------------------

The partition's ports are used only by the top. They are listed for integration and for the partition's own
constraints. All partition outputs are registered inside the partition and pass a clamp and a register in the top.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``chan_rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``chan_id``
     - in
     - 3
     - channel number, tied in the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cell_tdata``, ``cell_tvalid``, ``cell_tlast``, ``cell_tuser``, ``cell_tready``
     - in, out
     - 32, 1
     - cell stream. ``cell_tvalid`` marks a transfer already made at the block's port, and the top registers
       ``cell_tready`` once more, so the FIFO keeps room for one cell after ``cell_tready`` falls
   * - ``take_valid``, ``take_last``
     - out
     - 1
     - a cell entered the FIFO, with its ``tlast``
   * - ``pop_valid``, ``pop_drop``
     - in
     - 1
     - consume the FIFO head; 1 discards, 0 divides it by the symbol
   * - ``sym_x``, ``sym_recip``, ``sym_exp``, ``sym_zero``, ``sym_cell``
     - in
     - 40, 16, 6, 1, 12
     - the symbol, R, e, P = 0, and the cell index
   * - ``closed``
     - out
     - 1
     - the last grid write of a CPI is done
   * - ``stat_start``, ``pstat_valid``, ``pstat_code``
     - in
     - 1, 1, 32
     - start the statistics pass; one word and its four power codes
   * - ``stat_done``, ``stat_req``, ``stat_valid``, ``stat_data``
     - out, in, out, out
     - 1, 1, 1, 40
     - results held; a one-cycle stream request; 80 beats in 80 consecutive cycles, the first three cycles after
       ``stat_req``
   * - ``coef_valid``, ``coef_chan``, ``coef_index``, ``coef_re``, ``coef_im``
     - in
     - 1, 3, 4, 24, 24
     - coefficient return
   * - ``table_ready``
     - out
     - 1
     - the table of the oldest unsubtracted CPI is built
   * - ``pregen_valid``, ``pregen_code``
     - in
     - 1, 8
     - one residual for this cycle's cell, with its power code
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``
     - out
     - 32, 1, 1, 1
     - residual stream
