018: the flat block's skew, trial build
======================================

The flat block's skew failed in run 016 (107.7 ps at SS) and on the trial build of run 017
(113.6 ps at SS, 103.4 ps at FF), with the top's own registers at both ends. This trial
found two causes in the extraction and mended both in the top's clock stage. It is a trial
build, not a ``make signoff``: the partition is run 017's (copied from its clean build,
whose sign-off passed), and the top ran from its clock stage to its views on commit
``3dee9f0`` (``FLOW_THREADS=6``).

Causes
------

A session read the routed top of run 017's trial build once with placement parasitics and
once with its extraction (SS), and traced each top register's clock back to its group's
root.

- The trunk's tap net and branches run on M6 along the spine's centre line, and a VDD and
  VSS pair of the top's M6 grid stood on that line (321.81 and 322.20 um, against a
  centre line of 322.22 um). The routed tap net left M6 for M4 and M5 at about fifteen
  places, and the partitions' clock pins read 315 to 326 ps (west) against 340 to 350 ps
  (east) once extracted, where the estimate read them level (356 to 368 ps). The groups
  of the east side, padded level with the west on the estimate, came 30 to 45 ps later.
- Below the divider's clock gate, clk_axil reaches 73 registers directly and 271 through
  the register file's 28 byte gates. The tree builder clocks a gate's pin with the
  registers beside it, so the gated registers came a gate and a tree later: the clk_axil
  registers spread from 437.6 to 506.9 ps at SS, and the earliest of them was the block's
  earliest register.

Fixes and what the trial build read
-----------------------------------

==================================================  ==========================  ==========================
Fix (commit)                                        Flat skew SS / FF           Partition pins, SS
==================================================  ==========================  ==========================
none (run 017 trial build)                          113.6 / 103.4 ps            315-326 west, 340-350 east
centre line between the M6 supply shapes            101.0 / 84.3 ps             316-321 west, 329-333 east
(``96966f1``)
and clk_axil's byte gates and free registers on     65.3 / 66.4 ps              (not read)
roots of their own, the free root padded to the
gated registers' mean (``3dee9f0``)
==================================================  ==========================  ==========================

The own clock tree check (``make check-clock-tree``) on the last build::

  clock tree niamey SS: insertion 525.3 ps (limit 595.0), skew 65.3 ps (limit 100.0), PASS
  clock tree niamey FF: insertion 369.5 ps (limit 595.0), skew 66.4 ps (limit 100.0), PASS

At SS the earliest register is now a strip register (``cell_tready_port[4]``, 460.0 ps)
and the latest one under the solver's clock gates (525.3 ps). The clock stage moved the
centre line from 322.224 to 324.705 um and put four delay buffers ahead of the free
clk_axil registers' root.

The top's sign-off on this trial build (``--only`` the groups below, ``-j 4``; the
function, netlist and DRC groups were not run)::

  PASS  structure    7 of 7 items passed, 63 s
  PASS  placement    4 of 4 items passed, 69 s
  PASS  grid         9 of 9 items passed, 487 s
  PASS  electrical   13 of 13 items passed, 740 s
  PASS  slack        42 of 42 items passed, 741 s
  PASS  macros       11 of 11 items passed, 820 s
  PASS  power        3 of 3 items passed, 965 s
  PASS  lvs          7 of 7 items passed, 1029 s
  PASS  routing      6 of 6 items passed, 1431 s
  PASS  ir           3 of 3 items passed, 1472 s
  PASS  exceptions   3 of 3 items passed, 1546 s
  PASS  constrained  19 of 19 items passed, 1546 s
  PASS  clocks       13 of 13 items passed, 1546 s
  PASS  sdc          20 of 20 items passed, 1546 s
  figures: ... power_mw=37.743 period_ns=0.941 setup_slack_ns=0.013718 hold_slack_ns=0.005231 ...

The slew misses of run 017 do not appear on this build, but its flow was run at six
threads, where ``make signoff`` runs eight, so it is not the layout that the next
``make signoff`` will draw.

Signal nets across a partition
------------------------------

Run 017's top failed ``electrical`` on two single-load nets of about 300 um across a
partition (``signoff/pending``). The flow found 17 signal nets whose pins lie on both sides
of a partition row, all but one with two pins. The route stage now gives them the trunk's
wide rule (0.16 um on M6 and M7) before the global routes, and again to any that the
repair on the global routes makes (none on this build). The same trial build, routed again
from its clock stage at six threads:

=================================  ================================
Figure                             Trial build, wide rule
=================================  ================================
setup at SS, extracted, before ECO -17.8 ps
setup at SS after the ECO          +19.9 ps
hold at FF, scan_shift (flow)      +6.6 ps
flat clock tree, SS                insertion 553.3 ps, skew 77.0 ps
flat clock tree, FF                insertion 396.5 ps, skew 80.0 ps
=================================  ================================

The top's sign-off on it (``--only electrical,slack,routing,clocks``, ``-j 4``)::

  PASS  electrical   13 of 13 items passed, 468 s
  PASS  slack        42 of 42 items passed, 469 s
  PASS  routing      6 of 6 items passed, 935 s
  PASS  clocks       13 of 13 items passed, 1149 s
  figures: wire_length_um=7.684e+05 period_ns=0.941 setup_slack_ns=0.007088 hold_slack_ns=0.004912

The wide rule costs nothing that these groups see, and the router left no marker. The
build before it had no slew miss either, so this trial shows that the rule does no harm,
not that it mends run 017's miss; run 017's two nets would read about a third of their
resistance at 0.16 um (3.6 against 13.6 ohm/um on the trunk, run 014). The flat skew moved
from 65.3 to 77.0 ps at SS, since the trunk's routes changed with the wider nets beside it.
