023: the second mutant draw on the ECO'd top, and release 1.1's release run
============================================================================

This run works on run 022's build (a clean clone of commit ``82712b6``, whose ``make signoff`` rebuilt release
1.0 and applied the ECO), brought to the commits below by ``git pull`` and ``make eco-source``. None of them
changes the RTL, the ECO's edits or a flow script, so the layouts, views and hand-off are run 022's; only the
patched bench copy was made again.

The second mutant draw on the patched top
-----------------------------------------

``signoff run signoff/niamey_turnaround.toml --only bench,mutants --seed 2 -j 8`` at commit ``85cf087`` (the
patched bench's eleven runs)::

  PASS  bench        14 of 14 items passed, 139 s
  FAIL  mutants      1 of 2 items passed, 1270 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors were 2, 9, 15, 18 and 23 of the all-modules draw and 100, 103 and 110 of the control draw. Three are
in the turnaround monitor:

* 15, channel 2's ``res_tvalid`` read as 1 in the monitor's end event. A partition registers ``res_tlast`` as
  ``term_valid & term_last``, and both bits are cleared in reset, clamped together and registered together in the
  top, so no port can show it (*Niamey-SIC verification*, section *Mutants*).
* 100, the oldest member's age that does not saturate (bit 15 of 0xFFFF in its increment reads 0). No CPI of the
  bench had a figure past 65,535 cycles.
* 103, the reference's ``tlast`` never seen by the monitor. In every CPI of the bench the reference's ``tlast``
  came four or five cycles before the first member's, so the start was always the member's.

The others are release 1.0's second-draw survivors in the same logic (2, 9, 17, 22 and 108 of that draw).

Commit ``93c9edc`` adds the ``late`` run to the patched bench (*Niamey-SIC verification*, section *Turnaround
register*). On the patched RTL in the simulator it passes in 4 s (106,861 cycles), with::

  note: cycle 20178: a CPI ends on channels 0 1 2 3 4 5 6 7 with a turnaround of 11485 cycles (tlast at cycle 8693 on the reference, 8390 on the first member)
  note: cycle 98403: a CPI ends on channels 0 1 2 3 4 5 6 7 with a turnaround of 65535 cycles (tlast at cycle 16925 on the reference, 16929 on the first member)
  note: cycle 106595: a CPI ends on channels 0 1 2 3 4 5 6 7 with a turnaround of 11481 cycles (tlast at cycle 95109 on the reference, 95114 on the first member)

On copies of the patched RTL with each fault written in by hand, run from a zero start:

==========================================================  =====================================================
Fault                                                       First error
==========================================================  =====================================================
``ref_last`` held at 0 (mutant 103)                         ``TURNAROUND after CPI 0, whose reference tlast came
                                                            last: read LAST 11788 LARGEST 11788, expected LAST
                                                            11485 LARGEST 11485``
``step(scan_age)`` giving 0x7FFF at 0xFFFF (mutant 100)     ``... read LAST 44217 LARGEST 44217, expected LAST
                                                            65535 LARGEST 65535`` (after CPI 1)
``step(scan_oldest)`` giving 0x7FFF at 0xFFFF (mutant 100)  the same with 44218
channel 2's ``res_tvalid`` read as 1 (mutant 15)            none: the run passes
==========================================================  =====================================================

The same draw at commit ``93c9edc`` (``-j 12``)::

  PASS  bench        15 of 15 items passed, 113 s
          note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
  FAIL  mutants      1 of 2 items passed, 1140 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

``mutants.csv`` gives 100 and 103 as caught by ``test=late``; the control draw catches 19 of 20, with 110 left.
The all-modules draw stays at 25 of 30, under its bar, and **the second draw fails the mutant check on the ECO'd
top**. Its survivors 2, 9, 15 and 18 have no test from the ports; 23, every clamp of one partition kept open
against the sequencer, is caught by the isolation check, which switches ``VDD_SNS`` off. The default draw, which
the sign-off runs, catches 28 of 30 and 19 of 20 (run 022).

The isolation check's new bad input
-----------------------------------

Commit ``4aa5f6b`` gives ``check-isolation`` and ``eco-check-isolation`` the bad input
``tests/cases/isolation/open_clamp_request.sv``: every clamp of partition 4 open whenever the top is out of reset,
as survivor 23 (and release 1.0's second-draw survivor 22) holds them. ``make check-isolation`` and ``make
eco-check-isolation`` on this build both passed, each bad case failing with the line expected::

  bad case build/checks/isolation/open_clamp_request failed as expected: FAIL cycle 18169: X on outputs: tready 00000000 0, res_tvalid 000x0000, ...
  bad case build/eco/turnaround/checks/isolation/open_clamp_request failed as expected: FAIL cycle 18169: X on outputs: tready 00000000 0, res_tvalid 000x0000, ...

The routed netlists' isolation simulations passed again (88 s for the ECO's).

Release run
-----------

``signoff run signoff/niamey_turnaround.toml --release -j 14 --out build/signoff-release/niamey_turnaround`` was
started on this build at commit ``4aa5f6b``, alone on the machine. Its result is not yet recorded here.
