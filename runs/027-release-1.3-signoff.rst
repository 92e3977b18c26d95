027: make signoff of release 1.3 from a clean checkout
======================================================

This run is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``c4ce363``, with an empty build folder. It builds the partition and the top from synthesis to GDS and views,
hands both off, signs off both levels and runs every own check. An earlier start at ``48c3b17`` was stopped by hand
during its partition step, once the development build had shown a hold miss of that commit's top (run 026).

The clone lay outside the project's working area, where the sign-off command finds no locked limits to compare, so
its ``lock`` check was not applicable at both levels. ``signoff lock`` run at the same commit from the working
checkout gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Steps
-----

From ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views          629 s
  pass  signoff-chan       1872 s
  pass  top-views           437 s
  pass  handoff             523 s
  pass  signoff-top        7111 s
  pass  checks              162 s
  pass  check-flat           85 s
  FAIL  check-clock-tree     37 s
  pass  check-upf             0 s
  pass  check-views          92 s
  sign-off took 10136 s
  10 passed, 1 failed

The layouts are the development build's of run 026 (top D) byte for byte (first 16 digits of SHA-256):

======================================  ====================
File                                    SHA-256
======================================  ====================
``build/flow/niamey/final.odb``         ``9a3603168e2f6c21``
``build/flow/niamey/final.gds``         ``1861dd0d11d030b0``
``build/flow/niamey_chan/final.gds``    ``8f000178712651d1``
======================================  ====================

The partition's GDS and its whole hand-off folder are release 1.0's.

Sign-off
--------

The partition (``build/signoff/steps/signoff-chan.log``)::

  OPEN  rtl          4 of 6 items passed, 1084 s
  PASS  mutants      2 of 2 items passed, 1861 s
  SIGNOFF OPEN niamey_chan (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record

Every other check passes with release 1.0's figures: setup +5.8 ps at SS, hold +12.8 ps at FF, 68.51 mW, DRC on
87 of 435 windows. ``rtl`` is the command's fault listed in ``signoff/pending`` (runs 024 and 026).

The top (``build/signoff/steps/signoff-top.log``)::

  PASS  slack        42 of 42 items passed, 589 s
          setup/func/SS 0.009367 ns, u_chan4/res_tuser to chan_held[404]$_DFF_P_/D
          hold/func/FF 0.002789 ns, txref_tdata[30] to u_txref/intake_data[30]$_DFF_P_/D
          hold/scan_shift/FF 0.002482 ns, txref_tdata[30] to u_txref/intake_data[30]$_DFF_P_/D
  PASS  rtl          7 of 7 items passed, 1054 s
          note: not a full proof: 664 of 47689 compare points rest on 20000 random cycles
  PASS  ir           3 of 3 items passed, 2084 s
          drop/VDD 1.2824 %, drop/VDD_SNS 1.0311 %, drop/VSS 1.5583 % (each at most 1.6)
  PASS  mutants      2 of 2 items passed, 3346 s
          all 93.333 % (28 of 30 caught), control 95 % (19 of 20)
  PASS  drc          3 of 3 items passed, 7100 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN niamey (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt,
  faults, record

The top passes every check of its own. Its ``levels`` item needs a partition run that passed and is open with the
partition's run.

.. list-table:: The top of release 1.2 (run 025) and of release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells after synthesis, partitions aside
     - 51,715
     - 51,742
   * - Setup at SS and hold at FF, ``func``
     - +21.2 ps and +8.6 ps
     - +9.4 ps and +2.8 ps
   * - Hold at FF, ``scan_shift``
     -
     - +2.5 ps
   * - Worst slew, clock slew
     - 250 ps, 45.7 ps
     - 266 ps, 36.3 ps
   * - Clock skew and port skew (sign-off's ``clocks``)
     -
     - 81.5 ps and 45.4 ps
   * - Power at the peak, TT
     - 584.9 mW
     - 585.3 mW
   * - Static drop, ``VDD`` / ``VDD_SNS`` / ``VSS``
     - 1.22% / 1.03% / 1.43%
     - 1.28% / 1.03% / 1.56%
   * - Cell area, partitions aside
     - 11,031 um2
     - 11,152 um2
   * - Wire length
     - 766,640 um
     - 796,555 um

Setup and hold are thinner than release 1.2's. The worst setup paths are the partitions' outputs into the top's
``chan_held`` registers and the cell inputs into the partitions, whose budgets are fixed by the port delays and the
partition's views, and the worst hold paths are the transmit reference's inputs into their intake registers, which
sign-off counts from another reference register than the flow's hold ECO (run 026). ``VSS`` rose to 1.56% at a
leaf clock buffer of the west column, within the top's share of 1.6%.

Own checks
----------

``checks``, ``check-flat``, ``check-upf`` and ``check-views`` passed: scan flush through 4 partition and 36 block
chains, isolation with ``VDD_SNS`` off on the RTL and the routed netlists, no control output unknown after reset,
SLVT 12.3% of the top's cells and 10.1% of the block's, flat setup +4.0 ps at SS and hold +5.6 ps at FF in both
modes, and 5,914 view arcs within 8 ps of flat timing at each corner.

``check-clock-tree`` failed::

  clock tree niamey SS: insertion 545.6 ps (limit 595.0), skew 117.1 ps (limit 100.0) over 122719 clock pins, FAIL
  clock tree niamey FF: insertion 371.8 ps (limit 595.0), skew 78.7 ps (limit 100.0) over 122719 clock pins, PASS

The latest registers are the solver's gated words (``u_scale/g_root[12]`` at 545.6 ps), the earliest the
cell-ready strip register of partition 4 (428.6 ps), which the clock stage places ahead of the mean by design.
Run 026 gives the diagnosis and a fix that was tried and not kept. The miss stands in ``signoff/pending`` under
``check-clock-tree``.

Not run
-------

``signoff run --release``, which an open item fails. The second mutant draw ran in run 026 on the same RTL and
bench.
