Niamey-SIC verification
=======================

The block is verified by a self-checking top-level testbench (``tb/niamey_tb.sv``), written from the
specification, and by unit benches of the partition (``tb/unit/chan``), the top (``tb/unit/top``) and the solver
(``tb/unit/solver``), each against the reference model or its own computation. The top-level bench runs in two
simulators, as described under *Simulators* below. The partition is tested where it stands, as ``dut.u_chan0`` to
``dut.u_chan7``.

Top-level testbench
-------------------

``niamey_tb`` drives the ports of one ``niamey`` instance (``dut``) and checks them against the specification
and the reference model's cases in ``tests/cases``. It reads the case files with ``$readmemh`` and writes no file.
Every input reaches its port 200 ps after the rising edge of ``clk``, and every output is sampled at the falling
edge. The AXI4-Lite master moves only on the edges that follow a cycle with ``axil_phase`` high, which are the
rising edges of ``clk_axil``.

Each channel source offers one cell every two cycles (one a cycle in the rate run) with a backlog of up to 16
cells, and the reference is held before chosen CPIs until the channels in question have handed over their cell 0.
The monitors compare every residual (``tdata``, ``tuser`` and ``tlast``) with ``res<c>.hex`` for the CPIs that a
test expects on each channel, in order. Where the specification allows two outcomes, the test lists the first as
optional and accepts either.

Checks that run all the time:

- no ``tready`` is high while ``rst_n`` is low or its synchroniser holds, while ``sns_iso_ack`` is high, or while
  a power request has closed the join;
- no AXI4-Lite ready is high while ``rst_n`` is low or its synchroniser holds, after the first ``clk_axil`` edge
  of the reset;
- no ``res_out<c>_tvalid`` is high in reset more than two cycles after ``rst_n`` falls, no burst has a gap, and
  the bursts of one CPI start in the same cycle;
- from the fourth cycle after each reset, ``axil_phase`` toggles every cycle and the AXI4-Lite outputs change
  only on edges that follow ``axil_phase`` high.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload``
     - five back-to-back CPIs on all channels at one cell every two cycles, every residual, the figures below,
       ``STATUS``, ``OVERRUN``, ``PIVOT_STATUS``, ``CPI_IN`` and ``CPI_OUT``
   * - ``+test=registers``
     - reset values, access types and strobes of every register, unmapped addresses, address before and after
       data, a read and a write of one register together, requests that wait for a response, and a W1C clear of
       ``STATUS[8]`` swept across its hardware set
   * - ``+test=reset +seed=N +verilator+rand+reset+2 +verilator+seed+N``
     - from a random state: the first reset at 16 cycles with a read and both streams waiting, ``rst_n`` in each of
       eight cycles of a write and of a read, ``rst_n`` during the partitions' reset and while a power request
       holds, ``rst_n`` in mid-traffic during the residual bursts and in the first half of a cycle (so that the
       outputs' bound of two cycles is met with no edge to spare), and a channel that starts late after reset
   * - ``+test=power``
     - a power request 200 cycles after a CPI ends (closed CPIs drain before the ack, the ack latency), the rail
       dropped and restored, a request withdrawn before the ack, one acknowledged and withdrawn with the rail up,
       and the CPIs after each recovery
   * - ``+test=stall``
     - a 600-cycle stall with the time-out off, a stall near the end of a CPI past ``STALL_LIMIT`` (the other
       channels keep their rate, the late channel rejoins with the right CPI), a channel disabled after closing a
       CPI (it still gets that CPI's residuals), and the CPI that two returning channels must not delay
   * - ``+test=framing``
     - ``tlast`` early, late and missing on three channels, a channel disabled and enabled in mid-CPI, and the CPIs
       after
   * - ``+test=reference``
     - ``tlast`` early, late and missing on the reference, and the CPI after
   * - ``+test=fast``
     - sources offering a cell every cycle: the accepted rate, the CPI spacing, the status and every residual
   * - ``+test=pivot``
     - the ``qpsk`` and ``excluded`` cases: failed pivots, ``PIVOT_STATUS`` and its clear, and the channels that
       solve

``+verbose`` prints each stream's ``tlast`` and each residual burst. ``+watchdog=N`` changes the limit of
200,000 cycles, and ``+cases=DIR`` the folder of the cases.

Simulators
~~~~~~~~~~

The sign-off command runs every entry of the bench's plusargs in ``design.json`` at both levels, in Verilator, in
two states. The reset runs start from a random state there (``+verilator+rand+reset+2``).

``make bench`` runs the same entries on the RTL in the team's simulator, four-state, one run per entry. The file
list, include folder, top and timescale are taken from ``design.json``, and each run's log is
``build/bench/<test>.log``, or ``build/bench/reset_<seed>.log`` for the reset runs. A run passes only when the
simulator exits 0 within 600 s and the log holds ``BENCH PASS`` and no ``error:`` line. The Verilator plusargs
reach the bench unread, so the reset runs start from X in this simulator. Afterwards the target runs the workload
on a copy of its case with one expected residual changed (channel 0, CPI 0, cell 999), which must fail as listed
under *Bad inputs* in *Niamey-SIC checks beside sign-off*. CI runs ``make bench`` after the sign-off checks. At two
threads (``FLOW_THREADS=2``) the ten runs and the bad input took 14 s. The simulator's command line is kept in
``tools/``.

Figures
~~~~~~~

The workload prints ``turnaround_cycles`` (the longest time from the later of a CPI's last cell on the channel
and on the reference to its last residual), ``cpi_cycles`` (the longest interval between the reference's first
cells of consecutive CPIs) and ``residual_gaps``. It also prints the two peak windows around CPI 1 in ns. The
``VDD_SNS`` window starts at the later of CPI 3's first cell and CPI 1's first residual, and ends 1,376 cycles
(the statistics pass and projection) after CPI 2's last cell, or at CPI 1's last residual if that comes first.
The ``VDD`` window runs from there to CPI 1's last residual. The power run prints ``iso_ack_cycles``.

Turnaround register (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``TURNAROUND`` as an ECO, and its bench is the bench above with a patch that the ECO applies to a
copy, beside the patched RTL. The bench counts every figure itself, by the rule in *Niamey-SIC interface* (section
*Turnaround register*), from the port events that it already records. The members of a CPI are the channels whose
bursts end in its end event. For each member and for the reference, the CPI's ``tlast`` is taken as the latest
``tlast`` transfer before the bursts start. That holds because the bursts start about 7,400 cycles after the close
and a member's next ``tlast`` comes at least about 8,180 cycles after it, at the join's rate.

From these figures the bench predicts the register: the figure is held from the second cycle after the end event,
``LARGEST`` keeps the running maximum and ``rst_n`` clears both. A read is taken to return the register as it
stood at some ``clk_axil`` edge from its acceptance to the cycle before ``rvalid``. When a figure is taken inside
that span, either side is accepted, but never a mix of the two. A clear is taken to act between the write's
handshake and the fourth cycle after its response. When a figure is taken inside that span, ``LARGEST`` may be the
figure or 0, the next read settles which, and every later read must agree with it.

.. list-table:: ``TURNAROUND`` checks by run
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - 0 before the first CPI, both fields after each of the five CPIs (two CPIs are in flight throughout), and a
       clear with no byte strobes between the first two figures, which reads ``LARGEST`` 0 with ``LAST`` kept
   * - ``registers``
     - ``ID`` 0x4E53_0101, 0 after reset and after a write of ones, then a sweep over eight CPIs after a reset, in
       which channel 3 holds its ``tlast`` for 0 to 96 cycles so that the figures differ (11,481 to 11,578 cycles)
   * - ``reset``
     - ``ID`` 0x4E53_0101, and 0 in the first read after every reset, including the first from a random state,
       the resets during accesses, a reset with figures held and the mid-traffic reset, which meets two CPIs in
       flight. No figure follows until CPI 0 of the next run, whose figure must be exact.
   * - ``power``
     - the figures of CPIs 0 and 1 read in ``OFF``, both fields kept through the recovery, CPI 3's figure after a
       withdrawn request, kept after an acknowledged one, and CPI 5's at the end
   * - ``stall``
     - both fields after each CPI: CPI 1 counts channel 2, which leaves after its close, and not the timed-out
       channel 5 (10,799 cycles), CPI 2 counts neither (10,117 cycles), and CPI 3 counts both again (11,481 cycles)
   * - ``framing``, ``reference``, ``fast``, ``pivot``
     - both fields after the last CPI, and in ``pivot`` 0 after each case's reset

The sweep in the registers run places one trial on each CPI's update edge, taken as the bursts start 4,095 cycles
before their end. Reads go where that edge is a ``clk_axil`` edge and the figure is a new maximum, so that a mix
would show in both fields. Clears use a different data word and byte strobes each time. The run fails when no read
spans the update edge, when ``LARGEST`` is kept by a later clear than one that dropped it, or when the clears do
not include both outcomes. On the patched RTL the results were:

.. list-table:: Sweep results on the patched RTL
   :header-rows: 1

   * - Access
     - Offset from the update edge (cycles)
     - Result
   * - read, by acceptance
     - -2
     - the value before the figure
   * - read, by acceptance
     - 0
     - the figure
   * - clear, by response
     - -5, +1
     - ``LARGEST`` takes the figure
   * - clear, by response
     - +2, +5, +6
     - ``LARGEST`` is 0

The read accepted two cycles early has its data taken at the update edge at the latest, and it returns the value
from before the figure, as the specification requires. The cycle in which a clear acts cannot be seen at the ports.
A clear that acts in the cycle of a figure, which the specification resolves in favour of the figure, therefore
cannot be told apart from one that acts a cycle earlier. The bench checks the order of the outcomes and the bounds
above, not that cycle.

The ten runs take 564,215 cycles against 486,007 in release 1.0. In Verilator they took 20.6 s and 25.5 s together
in two sign-off runs on a loaded machine, where release 1.0's took 16.2 s. On release 1.0's RTL the patched bench
fails in the workload run with ``TURNAROUND after workload CPI 0: read LAST 0 LARGEST 0, expected LAST 11481
LARGEST 11481`` and in the registers run with the ``ID`` and every figure.

Not covered
-----------

The bench does not time the following from the ports, so they are not tested: ``sns_iso_en`` rising exactly as a
CPI closes, a ``CHAN_ENABLE`` clear in the cycle of a time-out, a time-out and a framing error in the same cycle,
and the four-cycle bound on writable values taking effect. The interlocks are backstops that legal traffic never
reaches, so ``OVERRUN`` is only checked to stay 0. Scan shift, the isolation simulation with ``VDD_SNS`` off and
the X-after-reset simulation are checks of their own, described in *Niamey-SIC checks beside sign-off*.

The partitions never go unknown in the bench, so a clamp is seen there only through a partition output that is
not zero while the clamps are closed. The reset during the residual bursts gives such a case for ``res_tvalid``.
A clamp on the statistics data, which the solver reads only with its valid bit, changes no port, and only the
isolation simulation checks it.
