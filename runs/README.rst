Runs
====

One row for each run that decided something, newest last. Stage is the furthest the
run reached. Timing is at SS with scan flops, 5% derates, 30 ps of setup uncertainty and
ideal clocks unless the record says otherwise. Area is the placed cell area without SRAMs
or partitions. Overflow and DRC are empty until routing is run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - both
     - synthesis
     - −1,117 (top, before repair)
     -
     -
     -
     -
     - 54,554 / 61,926
     -
   * - `002 <002-solver-area.rst>`_
     - solver
     - synthesis
     - −46
     - −2,100
     -
     -
     -
     - 34,226
     - 5,914
   * - `003 <003-reference-area.rst>`_
     - top
     - synthesis
     - −101
     -
     -
     -
     -
     - 15,266 (without solver)
     -
   * - `004 <004-first-placement.rst>`_
     - niamey_chan
     - placement
     - +19.4
     - 0
     - −7.7
     -
     -
     - 54,554
     - 9,297
   * - `004 <004-first-placement.rst>`_
     - niamey
     - placement
     - −89.9
     - −4,008
     -
     -
     -
     - 50,512
     -
   * - `005 <005-clean-rebuild.rst>`_
     - niamey_chan
     - placement
     - +15.0
     - 0
     - −6.8
     -
     -
     - 54,554
     -
   * - `005 <005-clean-rebuild.rst>`_
     - niamey
     - placement
     - −468.3
     - −19,872
     - −6.8
     -
     -
     - 49,972
     -
   * - `006 <006-top-placement-closure.rst>`_
     - niamey
     - placement
     - +12.6
     - 0
     - −6.9
     -
     -
     - 49,972
     -
   * - `007 <007-partition-first-signoff.rst>`_
     - niamey_chan
     - sign-off
     - +6.0
     - 0
     - +9.9
     -
     - 4
     - 54,454
     - 10,203
   * - `008 <008-partition-signoff-pass.rst>`_
     - niamey_chan
     - sign-off
     - +13.4
     - 0
     - +11.7
     - 0
     - 0
     - 70,959
     - 10,749
   * - `009 <009-top-clock-and-route.rst>`_
     - niamey
     - detailed route
     - −19.2
     - −56.1
     - +1.2
     -
     - 0
     - 72,657
     -
   * - `010 <010-top-signoff.rst>`_
     - niamey
     - sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - 73,110
     -
   * - `011 <011-partition-hold-buffers.rst>`_
     - niamey_chan
     - sign-off (slack, electrical)
     - +26.6
     - 0
     - +10.7
     - 0
     - 0
     - 60,713
     - 10,052
   * - `012 <012-partition-clock-tree.rst>`_
     - niamey_chan
     - sign-off (slack, electrical, clocks)
     - +8.2
     - 0
     - +12.0
     -
     - 0
     - 67,265
     - 10,454
   * - `012 <012-partition-clock-tree.rst>`_
     - niamey_chan
     - detailed route (third attempt)
     - +1.7
     - 0
     - +15.1
     -
     - 0
     - 69,109
     - 10,586
   * - `013 <013-top-power-grid.rst>`_
     - niamey
     - GDS; sign-off power, ir, slack
     - −6.4
     - −6.5
     - −5.3
     - 2 (spine, after repair)
     - 0
     - 71,212
     -
   * - `014 <014-top-clock-trunk.rst>`_
     - niamey
     - sign-off (slack, clocks)
     - +12.1
     - 0
     - −11.9 (shift, FF)
     - 0
     - 0
     - 72,698
     - 11,552
   * - `015 <015-port-reference.rst>`_
     - block, flat
     - routed
     - +3.0
     - 0
     - +8.1
     -
     -
     -
     -
   * - `016 <016-first-clean-signoff.rst>`_
     - both
     - make signoff, stopped at the top's sign-off
     - +8.2 (top)
     - 0
     - −17.7 (top, cell inputs at FF)
     -
     - 0 after the fixes
     -
     -
   * - `017 <017-drop-and-port-skew.rst>`_
     - both
     - make signoff
     - +5.8 (partition), +2.1 (top)
     - 0
     - +12.8 (partition), +2.7 (top)
     -
     - 0
     - 60,597 / 63,981 placed
     - 9,891 / 10,936
   * - `018 <018-flat-skew.rst>`_
     - top
     - trial build, routed
     - +7.1 (sign-off, wide rule)
     - 0
     - +4.9 (sign-off, wide rule)
     -
     - 0 (router)
     -
     -
   * - `019 <019-release-signoff.rst>`_
     - both
     - make signoff, then signoff run --release
     - +5.8 (partition), +7.1 (top)
     - 0
     - +12.8 (partition), +4.9 (top)
     -
     - 0
     - 60,597 / 64,745 routed
     - 9,891 / 11,088 (routed)
   * - `020 <020-turnaround-eco.rst>`_
     - niamey (ECO)
     - ECO routed
     - +1.9
     - 0
     - +0.5
     -
     - not run
     - 51,450 (patched, synthesized)
     - 11,339
   * - `021 <021-eco-names-and-leaves.rst>`_
     - niamey (ECO)
     - ECO routed, sign-off without function checks and DRC
     - +3.4
     - 0
     - +8.1
     -
     - not run
     - 1,744 added
     - 11,337
   * - `022 <022-release-1.1-signoff.rst>`_
     - both (ECO'd top)
     - make signoff of release 1.1, the top's sign-off step run again after an out-of-memory kill
     - +5.8 (partition), +3.4 (top)
     - 0
     - +12.8 (partition), +8.1 (top)
     -
     - 0
     - 60,597 / 66,489 routed
     - 9,891 / 11,337 (routed)
   * - `023 <023-release-run-and-second-mutant-draw.rst>`_
     - niamey (ECO)
     - second mutant draw on the patched RTL; signoff run --release on run 022's build
     - +3.4
     - 0
     - +8.1
     -
     - 0
     - 66,489 routed
     - 11,337 (routed)
   * - `024 <024-release-1.2-development.rst>`_
     - both
     - the mended top laid out in full; top sign-off without DRC and function checks; drop from the package's bumps
     - +5.8 (partition), +18.2 (top)
     - 0
     - +12.8 (partition), +8.6 (top)
     -
     - not run
     - 51,725 (top, synthesized)
     -
   * - `025 <025-release-1.2-signoff.rst>`_
     - both
     - make signoff of release 1.2; both levels SIGNOFF OPEN on the partition's rtl item (a fault of the command); two own checks mended and run again on its build
     - +5.8 (partition), +21.2 (top)
     - 0
     - +12.8 (partition), +8.6 (top)
     -
     - 0
     - 60,597 / 64,791 routed
     - 9,891 / 11,031 (routed)
   * - `026 <026-release-1.3-development.rst>`_
     - both
     - the turnaround and cell-0 hold mends laid out in full; reset path through cell_tvalid false; port buffers sized and hold rounds in the ECO; top timing sign-off; second mutant draw
     - +9.4 (top)
     - 0
     - +2.5 (top)
     -
     - not run
     - 51,752 (top, synthesized)
     -
   * - `027 <027-release-1.3-signoff.rst>`_
     - both
     - make signoff of release 1.3; both levels SIGNOFF OPEN on the partition's rtl item (a fault of the command); the flat clock skew misses at SS (117.1 ps), the other own checks pass
     - +5.8 (partition), +9.4 (top)
     - 0
     - +12.8 (partition), +2.5 (top)
     -
     - 0
     - 60,597 / 67,000 routed
     - 9,891 / 11,152 (routed)
   * - `028 <028-release-1.4-development.rst>`_
     - top
     - the flat clock skew mended on the routes (skew stage) and the ECO stages timed on sign-off's extraction, one hold mode a session; flat clock check and top timing sign-off on the development build
     - +25.4 (top)
     - 0
     - +5.2 (top)
     -
     - not run
     - 51,752 (top, synthesized)
     -
   * - `029 <029-release-1.4-signoff.rst>`_
     - both
     - make signoff of release 1.4; both levels SIGNOFF OPEN on the partition's rtl item (a fault of the command); every own check passes, the flat clock skew 83.5 ps at SS
     - +5.8 (partition), +25.4 (top)
     - 0
     - +12.8 (partition), +5.2 (top)
     -
     - 0
     - 60,597 / 67,050 routed
     - 9,891 / 11,155 (routed)
