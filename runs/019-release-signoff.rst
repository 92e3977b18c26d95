019: make signoff with the flat skew and slew fixes, both levels signed off
===========================================================================

Run 017 left the top's ``electrical`` check failing on two pins' slew (393 and 406 ps
against 320 ps) and the own clock tree check failing on the flat block's skew (113.6 ps at
SS, 103.4 ps at FF). The trial builds of run 018 mended both at their causes in the top's
clock and route stages: the trunk's centre line moved off a supply pair of the top's M6
grid, clk_axil's byte gates and free registers got roots of their own, and the 17 signal
nets that cross a partition took the trunk's wide rule. This run is ``make signoff
FLOW_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``c13ff9f``, whose pending list no longer held the slew rows, so that a slew miss would
fail the run. The build folder was empty, on a machine set up afresh.

The steps, from ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views          721 s
  pass  signoff-chan       1895 s
  pass  top-views           427 s
  pass  handoff             604 s
  pass  signoff-top        7089 s
  pass  checks              119 s
  pass  check-flat           87 s
  pass  check-clock-tree     38 s
  pass  check-upf             0 s
  sign-off took 10309 s
  10 passed, 0 failed

The partition's database is the same as run 017's (its clock stage writes a ``clock.def``
of the same sha256, ``553309cd...``), and its sign-off gives the same figures::

  PASS  slack        36 of 36 items passed, 290 s
  PASS  ir           2 of 2 items passed, 1634 s
          drop/VDD 0.51643 % (at most 0.8), drop/VSS 0.55914 % (at most 0.8)
  PASS  drc          3 of 3 items passed, 1855 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1884 s
  figures: ... die_area_um2=41888 cell_area_um2=9891.1 power_mw=68.513 period_ns=0.941
           setup_slack_ns=0.005794 hold_slack_ns=0.012806 ...
  SIGNOFF PASS niamey_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top signs off (``build/signoff/steps/signoff-top.log``)::

  PASS  electrical   13 of 13 items passed, 653 s
          slew/func/SS: 0 pins over; worst u_pstore/g_bank[0].u_sram/hold18009/Y 0.2353 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 660 s
  PASS  lvs          7 of 7 items passed, 1314 s
  PASS  clocks       13 of 13 items passed, 1463 s
          port_skew/func/FF/clk 0.028665 ns (at most 0.04705), cell_tready_port[2]
  PASS  power        3 of 3 items passed, 1474 s
  PASS  ir           3 of 3 items passed, 2054 s
          drop/VDD 1.1967 %, drop/VDD_SNS 1.0311 %, drop/VSS 1.434 % (each at most 1.6)
  PASS  routing      6 of 6 items passed, 2259 s
  PASS  mutants      2 of 2 items passed, 3207 s
          all 93.333 % (28 of 30 caught), control 95 % (19 of 20)
  PASS  drc          3 of 3 items passed, 7081 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: synth_cells=49681 die_area_um2=4.3647e+05 cell_area_um2=11088 wire_length_um=7.684e+05
           power_mw=586.1 period_ns=0.941 setup_slack_ns=0.007088 hold_slack_ns=0.004912 ...
  SIGNOFF PASS niamey: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is ``cell_in2_tvalid`` into ``u_chan2`` at SS (+7.1 ps), and the worst
hold path ``cell_in6_tuser`` into ``u_chan6`` at FF in ``scan_shift`` (+4.9 ps). The top's
route stage gave 17 signal nets that cross a partition the wide rule, and repair made none
more. The top's figures equal those read on the wide-rule trial build of run 018 wherever
both were read (slack +7.1 / +4.9 ps, flat skew 77.0 / 80.0 ps), although that build ran
at six threads; the two layouts were not compared.

Three mutants survive at the top, and are listed in the README: a clamp enable of partition
5 stuck at 1 at one clamp, a bit of a partial product of the solver's scale multiplier
stuck at 1, and a reset constant of a partition divider's valid flag inverted.

The own checks on the same build:

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
Flat timing, func, SS setup        +4.0 ps                                     pass
Flat timing, scan_shift, SS setup  +683.1 ps                                   pass
Flat timing, func, FF hold         +6.6 ps                                     pass
Flat timing, scan_shift, FF hold   +6.6 ps                                     pass
Clock tree, flat, SS               insertion 553.3 ps, skew 77.0 ps            pass
Clock tree, flat, FF               insertion 396.5 ps, skew 80.0 ps            pass
Clock tree, partition alone        218.8 ps / 34.8 ps (SS), 155.5 / 31.4 (FF)  pass
Utilisation, partition             53.0%                                       pass
SLVT share                         block 10.9% (partition 9.8%, top 18.9%)     pass
Scan flush                         4 and 36 chains                             pass
Isolation, RTL and netlists        no unknown                                  pass
X after reset                      none                                        pass
UPF names                          120 named, none missing                     pass
=================================  ==========================================  ======

Each check's bad input failed as required. With the slew and flat skew met, the pending
list is empty. CI (``.ci/run`` from a clean clone with an empty ``HOME``, commit
``c13ff9f``) passed its 7 steps in 1,214 s, beside this run.

Release runs
------------

``signoff run --release`` then ran on the same build at each level, into folders of their
own (``build/signoff-release/niamey_chan`` and ``build/signoff-release/niamey``), with the
pending list empty (commit ``8342152``) and ``runs/signoff.csv`` as this run wrote it.

Both pass (``build/release-chan.log`` and ``build/release-top.log`` of the run's clone)::

  niamey_chan:
  PASS  slack        36 of 36 items passed, 761 s
  PASS  drc          3 of 3 items passed, 2803 s
  PASS  mutants      2 of 2 items passed, 2856 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS niamey_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  niamey:
  PASS  slack        42 of 42 items passed, 611 s
  PASS  mutants      2 of 2 items passed, 3623 s
  PASS  drc          3 of 3 items passed, 8412 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS niamey: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs give the same figures as the sign-off runs, and their ``record`` check
finds every main figure within its bound of ``runs/signoff.csv``. The partition's release
run took 2,856 s at four cores and the top's 8,412 s at five, beside the end of the
top's sign-off. The same three mutants survive in the top's release run.
