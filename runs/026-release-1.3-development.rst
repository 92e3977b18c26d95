026: the turnaround and hold mends of release 1.3, laid out in full
====================================================================

Release 1.3 mends two faults of release 1.2's top RTL. The turnaround monitor restarted a channel's age at every
``tlast`` it took, so a one-cell CPI taken in the cycles after a close replaced the CPI's own ``tlast``. The join
registered the sequencer's cell-0 hold a cycle late, so cell 0 of a CPI could be held, and the hold counted in
``OVERRUN``, in the cycle after the previous CPI's statistics had started. This record keeps the development runs
on one build folder, each at the commit named. The release's own run is run 027.

Bench
-----

Two cases were added to existing runs, since the design check caps the bench at twelve. At the end of ``late``,
channels 0 to 6 pause for 30 cycles before their last four cells of CPI 0 while channel 7 goes on, and channel 7's
next CPI is a single cell taken just after the close. At the end of ``fast``, ten CPIs at one cell every two cycles
have every channel wait 20 to 28 cycles (one value a boundary) after the last ``tlast`` before offering cell 0. On
the RTL of ``eb79eed`` both fail::

  error: cycle 146487: TURNAROUND after CPI 0, whose earliest member tlast is channel 7's before its single cell:
         read LAST 11477 LARGEST 11477, expected LAST 11504 LARGEST 11504
  error: cycle 77927: OVERRUN reads 00010000 after the channels offered cell 0 of CPI 5 24 cycles after the last
         tlast of CPI 4, and 00000000 before

Only the wait of 24 cycles meets the late hold, as 23 and 25 did in the fault's report. With the mends
(``6f7bb4b``, ``13a8fbf``) the twelve runs and the bad input pass, in 32 s at three threads, and the top's unit
bench passes.

The mends
---------

The join already counts each channel's position and framing as cells are taken. It now registers each channel's
framed ``tlast`` at position 4,095 (``take_end``), and the monitor restarts the channel's age only on that event,
one cycle later than before, so a channel's age starts at 5 where the reference's starts at 4. The exact figures of
the ``late`` run, which count from a member in three CPIs, confirm the offset.

The sequencer now computes its queue's and ``p_valid``'s next state in one place and gives the join the hold's
value for the next cycle: a CPI whose members have all reported its close and whose statistics do not start in
that cycle, or a full queue. The join's register then equals the rule in every cycle, rising and falling.

Top runs
--------

The partition was built from an empty folder at ``eb79eed``. Its ``final.gds`` is release 1.0's
(``8f000178712651d1``), as its RTL and scripts are unchanged. The top then went from synthesis to GDS and views at
each commit below, at eight threads.

==========================================  =======  ==================  ==============  ===========================
Top run, commit                             Cells    Setup SS, flow      Hold FF, flow   Sign-off, timing checks
==========================================  =======  ==================  ==============  ===========================
A, ``122472e`` (both mends)                 51,752   −20.7 ps            +7.7 ps         views stopped, not run
B, ``ed13c27`` (reset path through          51,752   −1.4 ps             +5.6 ps         not run
``cell_tvalid`` false)
C, ``48c3b17`` (port buffers sized)         51,752   +8.2 ps             +5.6 ps         setup +9.4 ps, hold −7.4 ps
D, ``c4ce363`` (hold rounds)                51,752   +8.2 ps             +5.6 ps         setup +9.4 ps, hold +2.5 ps
==========================================  =======  ==================  ==============  ===========================

Cells are synthesis's count, the partitions aside (51,715 in release 1.2). The flow's figures are those of its own
final report after extraction. Sign-off's are from ``signoff run signoff/niamey.toml --only
corners,parasitics,slack,clocks``.

On A the views stopped with ``STA-0431``: synthesis had named two tie cells after the reset synchroniser's last
flop (``u_reset_sync/stages[1]$_DFF_PN0__8195``), so the view constraints' pattern also took cells without a
``CLK`` pin. The cut arc now takes the cells of the pins ``u_reset_sync/stages[1]*/CLK`` (``9ce8a97``).

A's worst path ran from ``u_reset_sync/stages[1]`` through 21 rebuffers of the core reset, from 587 ps to 1,036 ps,
to the cell-ready gate and ``u_chan7/cell_tvalid``. The gated readies make the transfers that each partition sees,
and the release of the core reset never changes them, for the reason that already makes its path to the ready ports
false: the registers behind the gates are clear at every release, which the top's unit bench asserts. The path
through the partitions' ``cell_tvalid`` is now false with the same reason (``ed13c27``).

B's worst paths ran from the cell inputs' ports to the partitions' ``cell_tvalid``: the port buffer, the AND with
the ready at the partition's pin, and the partition's 161 ps of setup in its view. The ECO stage's SLVT swaps
could do nothing there, and its sizing leaves port buffers alone. In a scratch session on B's database, BUFx6f
in place of the port's BUFx4 took cell_in1_tvalid from −1.2 ps to +11.8 ps. The ECO stage now gives each port
buffer whose paths are within its margin the SLVT buffer that gives them the best slack (``48c3b17``); it resized
two, on ``cell_in1_tvalid`` and ``cell_in5_tvalid``.

C passed setup at sign-off but missed hold in the shift mode at FF::

  fail hold/scan_shift/FF: -0.007433 ns (at least 0), scan_in[34] to u_txref/intake_data[9]$_DFF_P_/SI

The hold ECO had given that endpoint one buffer, which its session read as enough, 13 ps better than sign-off,
whose port budgets count from another reference register. The stage now searches again after each round of
buffers, up to four rounds, so every endpoint from a port reaches the session's 20 ps (``c4ce363``). Three
endpoints took a second buffer. On D::

  PASS  parasitics   3 of 3 items passed, 270 s
  PASS  slack        42 of 42 items passed, 272 s
  PASS  corners      11 of 11 items passed, 272 s
  PASS  clocks       13 of 13 items passed, 926 s
  figures: period_ns=0.941 setup_slack_ns=0.009367 hold_slack_ns=0.002482

with setup +9.4 ps at SS in ``func`` (``u_chan4`` to ``chan_held[404]``), hold +2.8 ps at FF in ``func`` and
+2.5 ps in ``scan_shift`` (``txref_tdata[30]`` to ``u_txref/intake_data[30]``).

The partition's rtl check
-------------------------

The ``tool:`` row was tried again with the command's version 1.6d, on this build's partition (``signoff run
signoff/niamey_chan.toml --only rtl``, 242 s). It gave the same result as in run 024: 1,611 of 13,616 registers
undecided, the table SRAM's ``wd_in[0]``, ``[16]`` and ``[32]`` different, and the same three registers of each
side without a partner. The row stays.

Second mutant draw
------------------

``signoff run signoff/niamey.toml --only bench,mutants --seed 2 -j 6`` on D's RTL and bench (1,065 s)::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 2 (all): rtl/top/niamey_regfile.sv:104: bit 11 of 'hold_count + 16'd1' stuck at 1
          note: survivor 9 (all): rtl/top/niamey_solver_inputs.sv:171: bit 0 of a constant inverted in 'lag_valid <= 1'b0;'
          note: survivor 15 (all): rtl/top/niamey_turnaround.sv:180: u_turnaround.res_tvalid[2] stuck at 1 in 'res_tvalid & res_tlast'
          note: survivor 17 (all): rtl/chan/niamey_chan.sv:73: the value after 'if (!chan_rst_n) begin' stuck at 1 (u_chan2.coef_valid_q)
          note: survivor 22 (all): rtl/top/niamey.sv:307: u_power.clamp_request stuck at 0 in '!clamp_request'
          note: survivor 103 (control): rtl/top/niamey_sequencer.sv:200: u_power.lockstep_rst stuck at 1 in '!rst_n || lockstep_rst'

The control draw caught 19 of 20. The five survivors of all modules are release 1.1's second-draw survivors in the
same logic, and 103 is new: it holds the sequencer's next-state copy of ``p_valid`` at 0, which changes the cell-0
hold only while a closed CPI's statistics cannot start, a state that the join's rate limit keeps every traffic
from. *Niamey-SIC verification*, section *Mutants*, gives each reason. The draw fails the 85% bar, as it did on
release 1.1's top.

Clock skew over the flat block
------------------------------

Run 027's ``check-clock-tree`` read a skew of 117.1 ps at SS over every register of the flat block, against the
specification's 100 ps (78.7 ps at FF). The latest registers were the solver's gated words of ``u_scale`` and the
upper words of ``u_store`` (up to 545.6 ps), whose gates the clock stage pads with up to three ``BUFx2`` delay
buffers to the slowest gate's insertion at placement; the partitions' latest register stood at 525.0 ps. The
earliest were two cell-ready strip registers, which stand ahead of the mean by design (``cell_tready_port[4]`` at
428.6 ps and ``[5]`` at 441.5 ps). Release 1.2's placement had read 81.0 ps with the same scripts.

One fix was tried on this build and not kept. At the start of the functional ECO, every word gate with a register
later than the partitions' latest took SLVT twins of its delay buffers and gate (176 cells), and the strips more
than 85 ps before the latest took RVT twins of their own delay buffers (2 cells). The twins keep footprints, so no
wire moved. The flat check then read 83.5 ps at SS (insertion 525.0 ps) and 78.7 ps at FF, and setup stayed at
+9.4 ps, but sign-off's hold at FF fell to −0.14 ps in ``func``, from ``txref_tvalid`` to
``u_txref/reserved[0]``, with four more transmit-reference inputs within 0.6 ps. Moving some 3,000 registers
earlier moved the registers' mean, from which the port budgets count, and sign-off's reference register (a
``u_store`` lower word at 386.2 ps early at FF) gave these inputs 2.5 ps less than before. The hold ECO's session
did not see them even with a margin of 30 ps for paths from ports, because its own choice of reference register
lies more than 30 ps later at FF. The hold ECO needs sign-off's reference before the skew can be mended so, and a
full sign-off of the top would not have fitted after it, so the release keeps the layout of D and the miss stands
in ``signoff/pending``.

A second trial, after run 027, kept the skew fix and had the hold ECO count the inputs' hold budgets from the
register clocked nearest the mean of the top's registers in its own session, with 10 ps of margin for paths from
ports. The session read that mean at 337.2 ps at FF, where sign-off reads the clock arrival at 416.5 ps, and it
gave 14 hold buffers where D's stage gave 30. Sign-off then missed hold at FF by 7.1 ps in ``func`` on the transmit
reference's data inputs (14 endpoints) and by 9.0 ps in ``scan_shift`` on ``scan_in`` into the partitions
(19 endpoints). The session's arrivals do not match sign-off's, so the hold ECO cannot yet stand on them, and this
trial was not kept either.

Not done here
-------------

DRC, LVS, routing, power, IR drop, mutants and gatesim of the new top were left to run 027.
