029: make signoff of release 1.4 from a clean checkout
======================================================

This run is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``9dfff2d``, with an empty build folder. It builds the partition and the top from synthesis to GDS and views,
hands both off, signs off both levels and runs every own check. The flow is run 028's: the skew stage on the
routes, and the ECO stages timed on OpenROAD's extraction, one hold mode a session.

The clone lay outside the project's working area, where the sign-off command finds no locked limits to compare, so
its ``lock`` check was not applicable at both levels. ``signoff lock`` run from the working checkout at
``9dfff2d`` gave ``LOCK PASS`` (0 of 2 locked files missing or changed).

Steps
-----

From ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views          810 s
  pass  signoff-chan       2414 s
  pass  top-views           762 s
  pass  handoff             753 s
  pass  signoff-top        8427 s
  pass  checks              202 s
  pass  check-flat           99 s
  pass  check-clock-tree     43 s
  pass  check-upf             1 s
  pass  check-views         106 s
  sign-off took 12404 s
  11 passed, 0 failed

The layouts are the development build's of run 028 byte for byte (first 16 digits of SHA-256):

======================================  ====================
File                                    SHA-256
======================================  ====================
``build/flow/niamey/final.odb``         ``885bd50e5fc5ad4d``
``build/flow/niamey/final.gds``         ``551e1ec523671c3b``
``build/flow/niamey_chan/final.gds``    ``8f000178712651d1``
======================================  ====================

The partition's GDS and its whole hand-off folder are release 1.0's.

Sign-off
--------

The partition (``build/signoff/steps/signoff-chan.log``)::

  OPEN  rtl          4 of 6 items passed, 1780 s
  PASS  mutants      2 of 2 items passed, 2401 s
  SIGNOFF OPEN niamey_chan (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record

Every other check passes with release 1.0's figures: setup +5.8 ps at SS, hold +12.8 ps at FF, 68.51 mW, DRC on
87 of 435 windows. ``rtl`` is the command's fault listed in ``signoff/pending`` (runs 024 and 026), tried again here
with the command's version 1.6d: 1,611 of 13,616 registers undecided, the table SRAM's ``wd_in[0]``, ``[16]`` and
``[32]`` different, and the same three registers of each side without a partner.

The top (``build/signoff/steps/signoff-top.log``)::

  PASS  slack        42 of 42 items passed, 834 s
  PASS  clocks       13 of 13 items passed, 1948 s
  PASS  ir           3 of 3 items passed, 2613 s
  PASS  mutants      2 of 2 items passed, 4264 s
  PASS  drc          3 of 3 items passed, 8414 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail niamey_chan: .../signoff/niamey_chan/report.json says OPEN [open: listed at the block's level]
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN niamey (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt,
  faults, record

Its figures, from ``build/signoff/niamey/report.json``:

* Setup +25.4 ps at SS in ``func`` (``u_solver/u_scale/head_root[9]`` to ``u_solver/u_scale/u_im/part_n[1][25]``);
  hold +5.4 ps at FF in ``func`` (``u_solver/u_mac/result_im[37]`` to ``result_im[39]``, scan input) and +5.2 ps
  in ``scan_shift`` (``txref_tdata[37]`` to ``u_txref/intake_data[37]``). Release 1.3 read +9.4 ps and +2.5 ps.
* Clock slew 36.3 ps at TT (limit 60 ps); port skew 23.8 ps at SS against 47.05 ps; worst data slew 265.7 ps at SS
  against 320 ps.
* Static drop at the measured peak: ``VDD`` 1.28%, ``VDD_SNS`` 1.03%, ``VSS`` 1.56% (limit 1.6%), as in run 027.
* Power 585.3 mW at TT, 554.1 mW of it in the partitions and the power store's SRAMs.
* DRC on 884 of 4,420 windows, 0 judged markers; LVS, routing and the GDS's wires and cells pass.
* Mutants 28 of 30 (survivors 11 and 22) and 19 of 20 (94), as release 1.3's RTL gave in run 027; coverage 99.66%
  of lines and 99.26% of branches.
* 67,050 placed cells, 51,742 after synthesis.

``levels`` is open only because the partition's run is open.

Own checks
----------

From ``build/signoff/steps``:

* ``check-clock-tree``::

    clock tree niamey SS: insertion 525.0 ps (limit 595.0), skew 83.5 ps (limit 100.0) over 122719 clock pins, PASS
    clock tree niamey FF: insertion 371.8 ps (limit 595.0), skew 73.1 ps (limit 100.0) over 122719 clock pins, PASS

  The partition alone reads 34.8 ps at SS and 31.4 ps at FF, as before. Run 027 read 117.1 ps at SS on release
  1.3's top.
* ``check-flat``: ``func`` setup +2.2 ps at SS, hold +5.8 ps at FF in ``func`` and ``scan_shift``; the bad input
  (a slack floor of 10,000 ps) failed as expected.
* ``checks``: the scan flush of 4 partition chains and 36 block chains, isolation with ``VDD_SNS`` off on the RTL
  and the routed netlists, X after reset, and the cell counts (top 67,050 cells, SLVT 11.7%; whole block 551,826,
  SLVT 10.0%; partition utilisation 53.0%), each with its bad inputs failing as expected.
* ``check-views``: 5,914 arcs within 8 ps at SS, TT and FF; 796 pins as in the GDS and netlist.
* ``check-upf``: pass.

Drop maps of the top were drawn from this run's results with ``make drop-maps-top TOP_RUN="run 029"`` in the same
clone: worst ``VDD`` 8.98 mV and ``VSS`` 10.89 mV at leaf clock buffers of the west column, ``VDD_SNS`` 7.22 mV at
``u_chan7``.
