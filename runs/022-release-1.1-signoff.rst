022: make signoff of release 1.1 from a clean checkout
======================================================

This run is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``82712b6``, on a machine set up afresh, with an empty build folder. Since ``37e3f94`` (the commit that makes
``make handoff`` deliver release 1.1) that commit adds only the DRC window script and documents, which the build
does not read. The same command at ``37e3f94`` had been started earlier, and was stopped by a restart of the
machine while the ECO'd top's sign-off ran; it gave no verdict for the top, and this run replaces it.

The run builds release 1.0 again (the partition, its views, the 1.0 top and its hand-off), applies the
turnaround ECO to that top's routed database (*Niamey-SIC turnaround ECO*), writes the ECO'd top's views and the
release 1.1 hand-off, and then signs off the partition, the ECO'd top and every own check.

Steps
-----

From ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views          996 s
  pass  signoff-chan       2889 s
  pass  top-views           703 s
  pass  handoff-1.0         952 s
  pass  eco-layout          223 s
  pass  eco-views           467 s
  pass  handoff              17 s
  pass  checks              296 s
  pass  check-flat          142 s
  pass  check-clock-tree     66 s
  pass  check-upf             0 s
  pass  check-views         147 s
  pass  eco-checks          707 s
  FAIL  signoff-eco        2456 s
        make[1]: *** [eco/turnaround/eco.mk:120: signoff-eco] Killed
  sign-off took 8000 s
  14 passed, 1 failed

The ``signoff-eco`` step did not fail a check: the kernel's out-of-memory killer ended the sign-off command's
process (18.1 GB resident) 2,456 s into it, after 19 checks had passed and before ``ir``, ``routing``, ``lvs``,
``rtl``, ``clocks``, ``mutants``, ``drc`` and the rest had ended. Memory ran out because two more jobs had been
started beside it: CI from another clone (whose bench step runs three function sign-offs at once) and a second
DRC draw of the ECO'd top (below). The step was then run again alone, by the same make target on the same build
in the same clone, ``make signoff-eco SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record``, with the other jobs set to be
killed first. So release 1.1's top was not signed off by one unbroken ``make signoff``: every other step of it
passed, and the ECO'd top's verdict comes from the rerun of its last step on that run's build.

Release 1.0 rebuilt
-------------------

At ``FLOW_THREADS=8`` the run wrote release 1.0's databases byte for byte as run 019 did (first 16 digits of
SHA-256):

======================================  ====================
File                                    SHA-256
======================================  ====================
``build/flow/niamey/final.odb``         ``1c8c556e927ab050``
``build/flow/niamey/final.gds``         ``c9d23318f8fa7892``
``build/flow/niamey_chan/final.gds``    ``8f000178712651d1``
======================================  ====================

All 46 files that the hand-off chapter lists, release 1.0's partition and top and release 1.1's top, have the
bytes and SHA-256 that its tables give (compared by a short script over the tables). The 1.1 top's files equal
those of the stopped run at ``37e3f94``, so the tables stand.

The partition
-------------

``build/signoff/steps/signoff-chan.log``::

  PASS  slack        36 of 36 items passed, 414 s
  PASS  drc          3 of 3 items passed, 2637 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2739 s
  PASS  ir           2 of 2 items passed, 2875 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS niamey_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are run 019's (setup +5.8 ps at SS, hold +12.8 ps at FF, 68.51 mW), and ``runs/signoff.csv`` did not
change.

The ECO'd top
-------------

The rerun of ``signoff-eco`` (``build/signoff/steps/signoff-eco-rerun.log`` of the run's clone, 10,212 s)::

  PASS  frozen       4 of 4 items passed, 679 s
  PASS  equiv        6 of 6 items passed, 912 s
  PASS  slack        42 of 42 items passed, 560 s
  PASS  clocks       13 of 13 items passed, 2255 s
          slew/func/TT 41.541 ps (at most 60), u_turnaround/start_age[13]$_DFF_P_/CLK; 0 of 15038 pins over
  PASS  mutants      2 of 2 items passed, 2433 s
  PASS  ir           3 of 3 items passed, 3070 s
          drop/VDD 1.2443 %, drop/VDD_SNS 1.0311 %, drop/VSS 1.4539 % (each at most 1.6)
  PASS  drc          3 of 3 items passed, 10186 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
          note: 1405811 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  goals        9 of 9 items passed, 0 s
          cells_added 1744 (at most 1900), cells_moved 0, cells_removed 0, cells_resized 0,
          nets_rerouted 2604 (at most 3400)
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS niamey_turnaround: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check passed: lock, size, structure, placement, design, grid, parasitics, electrical, slack, corners,
coverage, frozen, crossings, equiv, bench, macros, gatesim, power, exceptions, constrained, clocks, sdc, rtl,
mutants, lvs, ir, routing, drc, levels and goals. The figures equal run 021's on the same ECO, built there at four
threads. This run's hand-off GDS equals that of the run at ``37e3f94``, whose ECO ``final.def`` and ``final.gds``
had the same SHA-256 as run 021's.

.. list-table:: Release 1.0's top (run 019) and the ECO'd top (run 022)
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 022
   * - Cells added, moved, removed, resized
     -
     - 1,744, 0, 0, 0
   * - Nets rerouted (the new cells' own included)
     -
     - 2,604 (1,744 new)
   * - Setup, worst over modes and corners
     - +7.1 ps
     - +3.4 ps (``cell_in2_tvalid`` to ``u_chan2``, SS)
   * - Hold, worst
     - +4.9 ps
     - +8.1 ps (FF)
   * - Worst slew, signal pins
     - 235 ps
     - 265 ps (``u_regfile/eco_read_data_15/A2``, SS), against 320 ps
   * - Clock slew at TT
     -
     - 41.5 ps, at a monitor register
   * - Power at the peak, TT
     - 586.1 mW
     - 587.0 mW
   * - Static drop, top's share: ``VDD``, ``VDD_SNS``, ``VSS``
     - 1.20%, 1.03%, 1.43%
     - 1.24%, 1.03%, 1.45%
   * - Cell area, partitions aside
     - 11,088 um2
     - 11,337 um2
   * - Wire
     - 768,404 um
     - 791,100 um
   * - Cells after synthesis, partitions aside
     - 49,681
     - 51,450
   * - Line and branch coverage of the top
     - 99.4% and 99.0%
     - 99.4% and 99.0%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The three survivors are release 1.0's (*Niamey-SIC verification*, section *Mutants*): a clamp enable of partition
5 stuck at 1 at one clamp, bit 6 of a partial product of the solver's scale multiplier stuck at 1, and the
inverted reset constant of partition 6's divider valid flag. None is in the monitor.

Own checks
----------

On release 1.0's top (``make checks check-flat check-clock-tree check-upf check-views``), the figures are run
019's: flat setup +4.0 ps at SS and hold +6.6 ps at FF, flat insertion 553.3 ps and skew 77.0 ps at SS (396.5 and
80.0 ps at FF), SLVT 10.9% of the block, the partition's utilisation 53.0%, the 4 and 36 chains shifting, no
unknown in the isolation and X-after-reset simulations, and the top's views within 8.0 ps of flat timing.

On the ECO'd top (``make eco-checks``, nine steps in 707 s):

=================================  ===========================================================  ======
Check                              Figure                                                       Result
=================================  ===========================================================  ======
Flat timing, func, SS setup        +4.0 ps (within a partition; within the top +25.3 ps)        pass
Flat timing, scan_shift, SS setup  +682.9 ps                                                    pass
Flat timing, FF hold, both modes   +8.5 ps, a scan path inside the solver                       pass
Clock tree, flat, SS               insertion 540.4 ps, skew 65.2 ps over 122,656 clock pins     pass
Clock tree, flat, FF               insertion 384.5 ps, skew 68.8 ps                             pass
Scan flush                         36 chains, the top's 4 of 3,754 flops each                   pass
Isolation, RTL and routed netlist  no unknown at the outputs or in the top's 15,038 registers   pass
X after reset                      no control output unknown; ``TURNAROUND`` reads 0            pass
Cells and SLVT                     top 66,489 cells, 18.8% SLVT; block 10.9%                    pass
Floorplan                          pins, keep-outs, placement, top layer M7, 4 chains           pass
Views                              SS, TT, FF Liberty within 8.0 ps of flat timing over 5,914   pass
                                   arcs (worst 6.01 ps at SS); LEF's 796 pins as in the GDS
UPF names                          120 names of the UPF found in the patched RTL                pass
=================================  ===========================================================  ======

Each step's bad input failed with the message expected, the new ones among them: a monitor register left out of
the chain (1,971 wrong bits), ``LARGEST`` left without reset (``register 028 reads xxxx0000 after reset``), a
new cell inside a partition's keep-out, an arc changed by 18.1 ps and a pin moved by 48 nm.

Second draws
------------

Partition DRC, ``signoff run signoff/niamey_chan.toml --only drc --seed 2 -j 2`` on this build (its GDS is
release 1.0's)::

  PASS  drc          3 of 3 items passed, 2957 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
          note: 29746 markers lie in 12 rules that stock blocks break too, and are not judged

``flow/lib/drc_windows.py 144.744 289.44 15 29`` on the two folders places the default draw at 87 and the second
at 86 of the 435 windows (two of its window layouts fall on one place by the script's reckoning), sharing 40: the
two draws cover 133 windows.

Top DRC, ``signoff run signoff/niamey_turnaround.toml --only drc --seed 2 -j 5`` on this build, started once the
ECO's layout was written and run beside the rest (14,472 s)::

  PASS  drc          3 of 3 items passed, 14472 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
          note: 1409454 markers lie in 17 rules that stock blocks break too, and are not judged

``flow/lib/drc_windows.py 676.944 644.76 68 65`` places the default draw of the ECO'd top's sign-off at 844 and
the second at 852 of the 4,420 windows (it cannot tell some window layouts apart, so a few windows of each draw
are counted once), sharing 382: the two draws cover about 1,314 windows, 30% of the die. No draw at either level
found a marker in a judged rule, so there was no marker to fix.

Release run and what was not run
--------------------------------

``signoff run signoff/niamey_turnaround.toml --release -j 14 --out build/signoff-release/niamey_turnaround`` was
started on this build at the end of the ECO'd top's sign-off, with ``runs/signoff.csv`` as that run wrote it. It
was stopped unfinished, about 27 minutes in, when the time left for the work ran out: lock, size, structure,
placement, bench, design, equiv, coverage, crossings, grid, parasitics, electrical, slack, macros, corners, frozen
and gatesim had passed, and DRC had not started its windows. Release 1.1 therefore has no release run; the ECO'd
top's plain sign-off is its verdict.

Not run in this run: the mutants' second draw (``--seed 2``) on the patched top (the second draws of *Niamey-SIC
verification*, section *Mutants*, ran on release 1.0's top and on the partition, whose RTL release 1.1 keeps), and
the release run of release 1.0's top configuration, which release 1.0's run 019 passed. CI ran from a clean clone
of commit ``cd3f025`` (which builds as ``82712b6``) with an empty ``HOME``, beside this run: 7 steps passed in
2,213 s. Its bench step, which runs three function sign-offs at once, was running beside the top's second DRC draw
when the sign-off of the ECO'd top was killed.

The machine has 47 GB; the sign-off command's own process held 18.1 GB at the top when it was killed, and the
memory in use peaked at 42.6 GB during the rerun, with the two second-draw DRC runs beside it (CI had ended), by a
log of ``free`` taken each minute. A top's sign-off
needs the machine to itself but for light jobs.
