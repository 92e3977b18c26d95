Niamey-SIC verification
=======================

The block is verified by a self-checking top-level testbench (``tb/niamey_tb.sv``), written from the
specification, and by unit benches of the partition (``tb/unit/chan``), the top (``tb/unit/top``) and the solver
(``tb/unit/solver``), each against the reference model or its own computation. The top-level bench runs in two
simulators, as described under *Simulators* below. The partition is tested where it stands, as ``dut.u_chan0`` to
``dut.u_chan7``. CI runs the top's unit bench (``make ci-unit``), which asserts at every release of the core reset
that the ready, ``txref_tready`` and AXI4-Lite registers behind the reset gates are clear, because the constraints
take the release's path to those ports as false. A copy whose AXI4-Lite address ready sets in reset fails that
assertion at both of the bench's releases.

Top-level testbench
-------------------

``niamey_tb`` drives the ports of one ``niamey`` instance (``dut``) and checks them against the specification
and the reference model's cases in ``tests/cases``. It reads the case files with ``$readmemh`` and writes no file.
Every input reaches its port 200 ps after the rising edge of ``clk``, and every output is sampled at the falling
edge. The AXI4-Lite master moves only on the edges that follow a cycle with ``axil_phase`` high, which are the
rising edges of ``clk_axil``.

Each channel source offers one cell every two cycles (one a cycle in the rate run) with a backlog of up to 16
cells, and the reference is held before chosen CPIs until the channels in question have handed over their cell 0.
A source can also be held at a chosen cell. A paced source keeps earning its backlog while held, so it catches up
at up to a cell a cycle once released.
The monitors compare every residual (``tdata``, ``tuser`` and ``tlast``) with ``res<c>.hex`` for the CPIs that a
test expects on each channel, in order. Where the specification allows two outcomes, the test lists the first as
optional and accepts either.

Checks that run all the time:

- no ``tready`` is high while ``rst_n`` is low or its synchroniser holds, while ``sns_iso_ack`` is high, or while
  a power request has closed the join;
- no AXI4-Lite ready is high while ``rst_n`` is low or its synchroniser holds;
- no ``tready`` or AXI4-Lite ready is high just before a ``clk`` edge at which ``rst_n`` is low;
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
       outputs' bound of two cycles is met with no edge to spare), a channel that starts late after reset, an
       AXI4-Lite write and read held by the master through a reset that falls 0 or 1 cycles after them (both
       answered within 8 cycles of the release), and ``rst_n`` falling between two edges while every source offers
       an item in every cycle
   * - ``+test=power``
     - a power request 200 cycles after a CPI ends (closed CPIs drain before the ack, the ack latency), the rail
       dropped and restored, a request withdrawn before the ack, one acknowledged and withdrawn with the rail up,
       and the CPIs after each recovery; then requests 30 to 42 cycles after the level that lets the sequencer open
       (``sns_iso_en`` falling after a power cycle, or ``rst_n`` rising), with the rail dropped two cycles later or
       by a manager that waits for an ack four cycles after its request (an ack that is high once the second
       synchroniser stage has taken the request stays high); ``sns_pgood`` rising 8 to 27 cycles after ``rst_n``,
       and a request with a rail drop 2 to 13 cycles into ``WAKE`` (the ack falls at least 38 cycles after the edge
       that samples the later waking level)
   * - ``+test=stall``
     - a 600-cycle stall with the time-out off, a stall near the end of a CPI past ``STALL_LIMIT`` (the other
       channels keep their rate, the late channel rejoins with the right CPI), a channel disabled after closing a
       CPI (it still gets that CPI's residuals), and the CPI that two returning channels must not delay; then,
       after a reset and with the reference ungated, a channel whose cell 0 comes 264 cycles after the
       reference's first symbol, which must join CPI 0, and an enabled channel that never sends, which must time
       out at CPI 0 with its stall bit (the other streams wait ``STALL_LIMIT``, 1,000 cycles) and not delay CPI 1
   * - ``+test=framing``
     - ``tlast`` early, late and missing on three channels, a channel disabled and enabled in mid-CPI, and the CPIs
       after; then, after a reset with every source at a cell a cycle, two misplaced ``tlast`` cells in one FIFO
       at once (two one-cell CPIs on channel 5, a CPI cut after cell 100 and a one-cell CPI on channel 2), where
       each channel must join a later boundary cell for cell and ``STATUS`` reads 0x24, and a channel disabled
       early in CPI 1 that discards ahead of the reference and whose source stops until 300 cycles after the
       reference's last symbol of CPI 1, which must join CPI 2
   * - ``+test=reference``
     - ``tlast`` early, late and missing on the reference, and the CPI after
   * - ``+test=fast``
     - sources offering a cell every cycle: the accepted rate, the CPI spacing, the status and every residual;
       then, after a reset, ten CPIs at one cell every two cycles in which the channels stop after each
       ``tlast`` and offer cell 0 of the next CPI 20 to 28 cycles (one value a boundary) after the last
       channel's ``tlast``, catching up at a cell a cycle while the reference runs on. One of these waits
       brings cell 0 to the join as the statistics of the CPI before it start. The traffic is legal, so
       ``OVERRUN``, read after every boundary and at the end, must stay 0
   * - ``+test=pivot``
     - the ``qpsk`` and ``excluded`` cases: failed pivots, ``PIVOT_STATUS`` and its clear, and the channels that
       solve
   * - ``+test=sparse``
     - the ``sparse`` case (5 to 40% of the cells excluded): channels 0 to 2 alone, where channel 2 is solved
       last and its table ends the wait for the subtraction; then, after a power cycle with nothing in flight,
       every channel, which drops its first CPI and joins at the next boundary, and a late ``tlast`` on
       channel 5 that must set ``STATUS[5]``; every residual, ``PIVOT_STATUS``, ``CPI_IN`` and ``CPI_OUT``
   * - ``+test=late``
     - the start rule and the saturation of ``TURNAROUND``, as listed under *Turnaround register* below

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
under *Bad inputs* in *Niamey-SIC checks beside sign-off*. CI runs ``make bench`` after the sign-off checks. At
three threads (``FLOW_THREADS=3``) the twelve runs and the bad input took 32 s. The sign-off command's bench check
took 46 s in Verilator for the twelve runs, on a loaded machine. The simulator's command line is kept in ``tools/``.

Figures
~~~~~~~

The workload prints ``turnaround_cycles`` (the longest time from the later of a CPI's last cell on the channel
and on the reference to its last residual), ``cpi_cycles`` (the longest interval between the reference's first
cells of consecutive CPIs) and ``residual_gaps``. It also prints the two peak windows around CPI 1 in ns. The
``VDD_SNS`` window starts at the later of CPI 3's first cell and CPI 1's first residual, and ends 1,376 cycles
(the statistics pass and projection) after CPI 2's last cell, or at CPI 1's last residual if that comes first.
The ``VDD`` window runs from there to CPI 1's last residual. The power run prints ``iso_ack_cycles``.

Turnaround register
~~~~~~~~~~~~~~~~~~~

The bench checks ``TURNAROUND`` in the runs listed below, and it counts every figure itself, by the rule in
*Niamey-SIC interface* (section *Turnaround register*), from the port events that it already records. The members of
a CPI are the channels whose bursts end in its end event. For each member and for the reference, the CPI's
``tlast`` is taken as the stream's latest ``tlast`` at position 4,095 before the bursts start, because any other
ends no CPI. The position is counted from the stream's own transfers and restarts after every ``tlast``. A
misplaced ``tlast`` can follow a member's within a few cycles, but taken before the close it makes the channel
leave, and taken after it, it belongs to the next CPI. The rule holds because the bursts start about 7,400 cycles
after the close and a stream's next ``tlast`` at position 4,095 comes at least about 8,180 cycles after it, at the
join's rate.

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
   * - ``late``
     - the two ends of the start rule and the saturation, with the time-out off: in CPI 0 the members' ``tlast``
       cells are taken 4 cycles after the reference's, and the reference ends CPI 1 with a ``tlast`` on its
       symbol 4, taken after them and before CPI 0 closes, so CPI 0 still starts at the members (11,481 cycles),
       ``STATUS`` reads 0x100 and CPI 1 gives no burst; in CPI 2 the reference holds its ``tlast`` symbol until
       every member's ``tlast`` cell has been taken and 300 cycles more, so the CPI starts at the reference
       (11,485 cycles; 11,788 from the first member); in CPI 3 channel 3 holds its ``tlast`` cell for 70,000
       cycles, so both fields read 0xFFFF; CPI 4 gives 11,481 cycles below the saturated ``LARGEST``, and a write
       then clears it. The run fails unless the reference's ``tlast`` of CPI 1 followed the members' of CPI 0,
       the reference's ``tlast`` came last in CPI 2 and CPI 3's figure saturated. After a reset, channels 0 to 6
       pause for 30 cycles before their last four cells of CPI 0 while channel 7 goes on, so channel 7's
       ``tlast`` is the earliest member's and follows the reference's. Channel 7's next CPI is a single cell,
       offered 12 cycles after the others resume and taken after the close, so the channel stays a member of
       CPI 0. CPI 0 must count from channel 7's ``tlast`` of CPI 0 (11,504 cycles), and ``STATUS`` reads 0x80.
       Because the single cell is found while the reference waits at its boundary of CPI 1, channel 7 may rejoin
       at CPI 1 or CPI 2, which carry the same data. The run fails unless the ``tlast`` cells came in that order.

The sweep in the registers run places one trial on each CPI's update edge, taken as the bursts start 4,095 cycles
before their end. Reads go where that edge is a ``clk_axil`` edge and the figure is a new maximum, so that a mix
would show in both fields. Clears use a different data word and byte strobes each time. The run fails when no read
spans the update edge, when ``LARGEST`` is kept by a later clear than one that dropped it, or when the clears do
not include both outcomes. On the RTL of release 1.1 the results were:

.. list-table:: Sweep results on release 1.1's RTL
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

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level,
and the runs must catch 26 and 14 of them. A survivor is answered with a test wherever a port can show it. The
``sparse`` run was added for three survivors of the second draw (``--seed 2``) on release 1.0's top: it needs
channel 2 to be the last member solved, factor entries of the linear block with nonzero low bits, and a framing
error after a power cycle, which no earlier run gave. The ``late`` run was added for two survivors of the second
draw on release 1.1's top, which no run of release 1.0's bench could show: no CPI there had its reference's
``tlast`` after its members' or a figure past 65,535 cycles.

The draws below ran on release 1.0's partition and top, on release 1.1's top with the turnaround ECO (runs 022
and 023) and on release 1.3's top, which the flow builds from ``rtl/`` (runs 026 and 027), whose RTL release 1.4
keeps (run 029).

.. list-table:: Mutant draws (``signoff run ... --only bench,mutants``, or whole sign-off runs)
   :header-rows: 1

   * - Level, draw
     - Bench
     - All
     - Control
   * - release 1.0 top, default draw
     - ten runs (run 019)
     - 28 of 30
     - 19 of 20
   * - release 1.0 top, default draw
     - with ``sparse``
     - 28 of 30
     - 19 of 20
   * - release 1.0 top, ``--seed 2``
     - ten runs
     - 24 of 30
     - 18 of 20
   * - release 1.0 top, ``--seed 2``
     - with ``sparse``
     - 26 of 30
     - 19 of 20
   * - partition, ``--seed 2``
     - ten runs
     - 28 of 30
     - 18 of 20
   * - partition, ``--seed 2``
     - with ``sparse``
     - 28 of 30
     - 18 of 20
   * - release 1.1 top with the ECO, default draw
     - release 1.1's bench, eleven runs (run 022)
     - 28 of 30
     - 19 of 20
   * - release 1.1 top with the ECO, ``--seed 2``
     - release 1.1's bench, eleven runs (run 023)
     - 25 of 30
     - 17 of 20
   * - release 1.1 top with the ECO, ``--seed 2``
     - with ``late`` (run 023)
     - 25 of 30
     - 19 of 20
   * - release 1.3 and 1.4 top, default draw
     - twelve runs (runs 026, 027 and 029)
     - 28 of 30
     - 19 of 20
   * - release 1.3 top, ``--seed 2``
     - twelve runs (run 026)
     - 25 of 30
     - 19 of 20

.. list-table:: Survivors of release 1.0's top, second draw, caught by ``+test=sparse``
   :header-rows: 1

   * - Mutant
     - Fault
     - What the run sees
   * - 0, all
     - the sequencer takes channel 2's table as always built
     - with channels 0 to 2 alone, the subtraction starts before channel 2's table is built, and 233 of its
       residuals are wrong
   * - 15, all
     - bit 18 of word 0 of the factor store's row 4 (the last bit of L_4,0's imaginary part) reads 0
     - the excluded cells set that bit in CPI 0 of channels 1 and 2, and 1,158 and 812 of their residuals are
       wrong
   * - 106, control
     - channel 5's framing state ignores its cells
     - after the power cycle the late ``tlast`` on channel 5 is not seen: ``STATUS[5]`` stays 0 and a burst
       comes that is not expected

.. list-table:: Survivors of release 1.1's top, second draw, caught by ``+test=late``
   :header-rows: 1

   * - Mutant
     - Fault
     - What the run sees
   * - 100, control
     - the monitor's oldest member age does not saturate: bit 15 of the constant 0xFFFF in its increment reads 0
     - CPI 3's first member's ``tlast`` comes over 65,535 cycles before the end; ``TURNAROUND`` reads 44,217
       (or 44,218) in both fields instead of 65,535
   * - 103, control
     - the monitor never sees the reference's ``tlast`` (``ref_take_valid && ref_take_last`` reads 0)
     - CPI 2 is counted from the first member's ``tlast`` cell, 303 cycles before the reference's: 11,788 instead
       of 11,485

Both were seen to fail the run on copies of the RTL with the fault written in by hand, in the simulator from a zero
start, as the sign-off command's Verilator runs start, and the run passes on the RTL. The second draw on release
1.1's top was then run again with the ``late`` run (run 023), and neither survived.

On release 1.1's top the all-modules item of the second draw stayed at 25 of 30, under its 85% bar, so that draw
failed the sign-off command's mutant check. The default draw, which sign-off runs, caught 28 of 30 and 19 of 20.
Of its five survivors, four are release 1.0's second-draw survivors in the same logic (2, 9, 18 and 23 here; 2, 9,
17 and 22 there), and 110 of the control draw is 108 there. The fifth, 15, is new and in the monitor; no test of
the ports can catch it, for the reason given below.

Release 1.3's top gives the default draw the same count as releases 1.0 to 1.2, its survivors in the same logic as
release 1.0's default draw (11, 22 and 94 here; 11, 21 and 94 there, for the reasons given below), and the second
draw the same count as release 1.1's. Its five survivors of all modules are release 1.1's in the
same logic (2, 9, 15, 17 and 22 here; 2, 9, 15, 18 and 23 there), and 103 of the control draw is new, in the
sequencer's next-state copy of ``p_valid``. None can be caught at the ports, for the reasons given below, so this
draw still fails the 85% bar.

The survivors below change nothing that the specification states at a port, for the reason given, so no run of
this bench can catch them.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Draw, mutant
     - Fault
     - Why no test of the ports catches it
   * - release 1.0 top, default, 11
     - the enable of clamp 7 of partition 5 held at 1
     - A clamp acts only while ``VDD_SNS`` is off, which the bench never does. The isolation check does, and
       fails on this fault (*Niamey-SIC checks beside sign-off*, *Bad inputs*).
   * - release 1.0 top, default, 21
     - bit 6 of the first partial product of the scaler's imaginary multiplier (``u_solver.u_scale.u_im``) reads 0
     - The low nine bits of the product come from that partial product alone, so the fault clears bit 6 of the
       product without a carry. The scaler rounds every product at bit ``amount - 1``, and ``amount`` is 23 or
       8 plus a 4-bit exponent, loaded in every cycle, so bit 6 never reaches ``out_re``, ``out_im`` or
       ``out_word``.
   * - release 1.0 top, default, 94
     - partition 6's divider sets ``shifted_valid`` in reset instead of clearing it
     - With ``shifted_second`` clear, ``shifted_valid`` alone loads only ``first_half``, in reset and in the cycle
       after. The second half of every cell follows its own first half by one cycle, so ``first_half`` is
       rewritten before a word takes it, and no grid write, address or close changes. The same draw proves equivalent
       a mutant that loads ``first_half`` in every cycle (105, partition 3).
   * - release 1.0 top, ``--seed 2``, 2
     - bit 11 set in every increment of the hold count in ``OVERRUN``
     - The count moves only when an interlock holds the join. No traffic reaches the interlocks, because the join
       keeps consecutive CPIs 8,192 cycles apart (*Niamey-SIC specification*, *Timeline and turnaround*).
   * - release 1.0 top, ``--seed 2``, 9
     - the solver inputs' ``lag_valid`` set in reset and at the start of a solve
     - For one cycle after the start it rewrites the lag word of the last beat with the previous solve's value
       and marks the lags complete. The beat itself arrives 14 cycles after beat 65, which starts column 0, and
       columns 0 to 7 take more than 100 cycles, so the word and the flag are right before column 8 reads them.
   * - release 1.0 top, ``--seed 2``, 17
     - partition 2's registered ``coef_valid`` set in reset
     - It loads coefficient registers only while the partition's own reset, one cycle behind ``chan_rst_n``, clears
       the record of received coefficients. A table is built only after all 16 coefficients of a solve have
       arrived, which rewrites every register.
   * - release 1.0 top, ``--seed 2``, 22
     - partition 4's clamps ignore the sequencer's request and stay open in ``CLAMP``, ``OFF``, ``WAKE`` and
       ``OPEN``
     - ``rst_n`` still closes them. In those states partition 4 is idle or in reset with ``VDD_SNS`` on, so its
       outputs are zero or held off by the closed join. Only the isolation check, with the rail off, sees it: its
       bad input ``open_clamp_request.sv`` holds partition 4's clamps open so, and fails.
   * - release 1.0 top, ``--seed 2``, 108
     - the sequencer's ``stat_read_valid`` cleared by ``lockstep_rst`` alone, not by ``rst_n``
     - ``lockstep_rst`` follows ``rst_n`` one cycle later and holds until 32 cycles after it, so the read lasts
       one cycle longer into a reset in which the power store and the partitions are already in reset.
   * - release 1.1 top with the ECO, ``--seed 2``, 15
     - the monitor's end event reads channel 2's ``res_tvalid`` as 1 (``burst_end`` from ``res_tlast[2]`` alone)
     - Each partition registers ``res_tlast`` as ``term_valid & term_last``, so ``res_tlast`` is never high
       without ``res_tvalid``: in reset both are cleared, with the rail off both are clamped to 0, and the top's
       registers after the clamps take them together. Only scan shift, in which the monitor's figures are not
       defined, could set one without the other.
   * - release 1.1 top with the ECO, ``--seed 2``, 2, 9, 18 and 110
     - as release 1.0's second-draw survivors 2, 9, 17 and 108 above
     - for the reasons given there
   * - release 1.1 top with the ECO, ``--seed 2``, 23
     - every clamp of one partition ignores the sequencer's request (``clamp_request`` read as 0 in
       ``clamp_open``), as release 1.0's second-draw survivor 22
     - The bench never switches ``VDD_SNS`` off. The isolation check does, and fails on a bad input that holds
       every clamp of partition 4 open so (*Niamey-SIC checks beside sign-off*, *Bad inputs*), on the RTL of
       releases 1.0 and 1.1.
   * - release 1.3 top, ``--seed 2``, 2, 9, 15, 17 and 22
     - as release 1.1's second-draw survivors 2, 9, 15, 18 and 23 above
     - for the reasons given there
   * - release 1.3 top, ``--seed 2``, 103
     - the sequencer's next-state copy of ``p_valid`` held at 0 (``lockstep_rst`` read as 1 in its clear), so the
       cell-0 hold takes a closed CPI's statistics as starting at once
     - The copy decides only the cell-0 hold while a closed CPI's statistics cannot start, which needs a CPI to be
       closed while the one before it is still in its statistics, solves or build. The join keeps consecutive CPIs
       8,192 cycles apart and a CPI's last build ends within 7,504 cycles of its close (*Niamey-SIC
       specification*, *Timeline and turnaround*), so no traffic reaches that state.
   * - partition, ``--seed 2``, 8
     - the clock of coefficient 9's clock gate inverted
     - The register takes the coefficient at the falling edge of the cycle that returns it rather than at the
       next rising edge, with the same data. No coefficient is returned during a build, because the statistics
       of the next CPI wait for the last build, so the half cycle is never read. Only timing would see it.
   * - partition, ``--seed 2``, 24
     - the regenerator's ``subtracting`` inverted
     - After a subtraction the register toggles, so the next build may start one cycle later. Some bursts then
       start one cycle later (workload turnaround 11,482 cycles instead of 11,481), which the specification
       allows: it bounds the turnaround and fixes no cycle.
   * - partition, ``--seed 2``, 90
     - one grid SRAM's statistics hit ignores the word index
     - That SRAM is read beside the addressed one while the statistics read its bank. Its data is not selected,
       and the read never meets a write or a subtraction read of that bank (the grid's own assertions), so it is
       a read that no output uses.
   * - partition, ``--seed 2``, 95
     - ``pregen_valid_q`` not cleared by ``chan_rst_n``
     - It differs only in a cycle after ``chan_rst_n`` was low, when the partition's reset register is high and
       takes priority in the regenerator. The grid read that it starts belongs to a CPI that the reset drops.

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
