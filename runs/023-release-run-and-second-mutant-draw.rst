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

``signoff run signoff/niamey_turnaround.toml --release -j 14 --out build/signoff-release/niamey_turnaround`` on
this build at commit ``4aa5f6b``, alone on the machine, from 01:57 to 04:13 (8,145 s)::

  PASS  bench        15 of 15 items passed, 312 s
  PASS  equiv        6 of 6 items passed, 744 s
  PASS  slack        42 of 42 items passed, 852 s
  PASS  frozen       4 of 4 items passed, 1043 s
  PASS  gatesim      24 of 24 items passed, 1607 s
  PASS  power        3 of 3 items passed, 2479 s
  PASS  mutants      2 of 2 items passed, 2508 s
  PASS  clocks       13 of 13 items passed, 2547 s
  PASS  ir           3 of 3 items passed, 3465 s
  PASS  lvs          7 of 7 items passed, 3500 s
  PASS  routing      6 of 6 items passed, 4197 s
  PASS  drc          3 of 3 items passed, 8124 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
          note: 1405811 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS niamey_turnaround: 31 passed; not applicable: antenna, rebuilt, faults

Every check passed: lock, size, structure, design, bench, placement, coverage, grid, equiv, electrical,
parasitics, macros, slack, corners, crossings, frozen, gatesim, power, mutants, exceptions, constrained, clocks,
sdc, rtl, ir, lvs, routing, drc, levels, goals and record. Its figures are run 022's: setup +3.4 ps (func, SS),
hold +8.1 ps (FF), clock slew 41.5 ps, 587.02 mW at TT, drop 1.454% on ``VSS``, 1,744 cells added, none moved,
removed or resized, 2,604 nets rerouted, 51,450 cells after synthesis. The record check compared 23 figures with
``runs/signoff.csv`` as run 022 wrote it, within 2%. The default mutant draw, with the ``late`` run now in the
bench, catches 28 of 30 and 19 of 20 and leaves the same three as release 1.0 (11, 22 and 94). The DRC draw is the
default one, the same windows as run 022's sign-off.

A ``free`` log taken each minute peaked at 37.2 GB in use, 12 minutes into the run.

What was not run
----------------

No ``make signoff`` from a clean checkout was run at these commits: the ECO'd top's verdict at them rests on run
022's ``make signoff`` of ``82712b6`` (with its rerun last step) and on this release run of the same layouts with
the new bench. ``make eco-checks`` and ``make checks`` were not run again in full; of them only the two isolation
targets, whose bad inputs changed, were run. The partition's mutant draw was not run again: its RTL and bench are
release 1.0's, and its second draw is in *Niamey-SIC verification*, section *Mutants*.

CI ran from a clean clone of commit ``10e11c6`` with an empty ``HOME``, after the release run and alone on the
machine: 7 steps passed in 1,526 s (``ci-bench`` 1,056 s, whose ECO sign-off ran the bench's twelve entries, the
``late`` run among them, and caught 28 of 30 and 19 of 20 mutants).
