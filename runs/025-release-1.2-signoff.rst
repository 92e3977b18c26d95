025: make signoff of release 1.2 from a clean checkout
======================================================

This run is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``9a2e41d``, with an empty build folder. It builds the partition and the top from synthesis to GDS and views,
hands both off, signs off both levels and runs every own check. Two earlier starts of the same command were
stopped by hand when the top's grid changed: one at ``4cc77e1`` after its partition step (whose partition figures
are the same as this run's), and one at ``c02b684`` during its first step. They gave no verdict for the top.

Steps
-----

From ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views         1080 s
  pass  signoff-chan       2931 s
  pass  top-views           582 s
  pass  handoff             643 s
  pass  signoff-top        6421 s
  FAIL  checks               46 s
  pass  check-flat           74 s
  pass  check-clock-tree     34 s
  pass  check-upf             1 s
  FAIL  check-views          78 s
  sign-off took 11075 s
  9 passed, 2 failed

The step ``signoff-chan`` passes as a make step because the command exits 0 on an open verdict; the verdicts are
below. The layouts are the development build's of run 024 byte for byte (first 16 digits of SHA-256):

======================================  ====================
File                                    SHA-256
======================================  ====================
``build/flow/niamey/final.odb``         ``905574e5d873adac``
``build/flow/niamey/final.gds``         ``a7844a748c3c0658``
``build/flow/niamey_chan/final.gds``    ``8f000178712651d1``
======================================  ====================

The partition's GDS is release 1.0's.

Sign-off
--------

The partition (``build/signoff/steps/signoff-chan.log``)::

  OPEN  rtl          4 of 6 items passed, 1908 s
          fail macros: 3 of 1187 macro inputs differ from the RTL: u_regenerator.u_table.u_macro/wd_in[0],
          u_regenerator.u_table.u_macro/wd_in[16], u_regenerator.u_table.u_macro/wd_in[32] [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 2908 s
  PASS  ir           2 of 2 items passed, 2915 s
  figures: ... synth_cells=54545 die_area_um2=41888 cell_area_um2=9891.1 power_mw=68.513 period_ns=0.941
           setup_slack_ns=0.005794 hold_slack_ns=0.012806 ...
  SIGNOFF OPEN niamey_chan (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Every other check passes, with the figures of release 1.0's partition: setup +5.8 ps at SS, hold +12.8 ps at FF,
drop 0.52% on ``VDD`` and 0.56% on ``VSS``, mutants 30 of 30 and 20 of 20, lines 99.9% and branches 99.7%, DRC
on 87 of 435 windows. The ``rtl`` item is the command's fault described in run 024 and listed in
``signoff/pending``.

The top (``build/signoff/steps/signoff-top.log``)::

  PASS  slack        42 of 42 items passed, 641 s
          setup/func/SS 0.021227 ns, cell_in2_tvalid to u_chan2/cell_tvalid
          hold/func/FF 0.008597 ns, u_txref/reserved[2]$_DFF_P_/QN to u_txref/reserved[3]$_DFF_P_/SI
  PASS  ir           3 of 3 items passed, 2064 s
          drop/VDD 1.2226 %, drop/VDD_SNS 1.0311 %, drop/VSS 1.427 % (each at most 1.6)
  PASS  mutants      2 of 2 items passed, 3236 s
          all 93.333 % (28 of 30 caught), control 95 % (19 of 20)
  PASS  drc          3 of 3 items passed
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
  OPEN  levels       0 of 1 items passed, 0 s
          niamey_chan: build/signoff/niamey_chan/report.json says OPEN
  SIGNOFF OPEN niamey (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt,
  faults, record

The top passes every check of its own. Its ``levels`` item needs a partition run that passed, and the command
marks it open because the partition's run is open. The three surviving mutants are release 1.0's and 1.1's (a
clamp enable of partition 5 held at 1, a partial-product bit that the scaler rounds away, and a reset constant of
a partition divider's valid flag), each with its reason in *Niamey-SIC verification*.

.. list-table:: The top of release 1.1 (run 022) and of release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1, with the ECO
     - Release 1.2
   * - Cells after synthesis, partitions aside
     - 51,450
     - 51,715
   * - Setup at SS and hold at FF, ``func``
     - +3.4 ps and +8.1 ps
     - +21.2 ps and +8.6 ps
   * - Worst slew, clock slew
     - 265 ps, 41.5 ps
     - 250 ps, 45.7 ps
   * - Power at the peak, TT
     - 587.0 mW
     - 584.9 mW
   * - Static drop, ``VDD`` / ``VDD_SNS`` / ``VSS``
     - 1.24% / 1.03% / 1.45%, from 38, 144 and 182 bumps
     - 1.22% / 1.03% / 1.43%, from 25, 144 and 156 bumps
   * - Cell area, partitions aside
     - 11,337 um2
     - 11,031 um2
   * - Wire length
     - 791,100 um
     - 766,640 um

Own checks
----------

``check-flat``, ``check-clock-tree`` and ``check-upf`` passed: flat setup +4.0 ps at SS and hold +9.3 ps at FF in
both modes, insertion 512.9 ps and skew 81.0 ps at SS over 122,711 clock pins (347.3 and 57.5 ps at FF).

Two failed:

* ``checks``: the isolation bench still expected release 1.0's ``ID`` (0x4E53_0100), which release 1.1's ECO had
  passed it by an argument. The isolation itself held: no X at the outputs or in the top's registers while
  ``VDD_SNS`` was off.
* ``check-views``: the top's Liberty view gave the five AXI4-Lite readies and valids an early clock-to-output 106
  to 134 ps later than flat timing at FF (SS and TT likewise), optimistic for a receiver's hold. Their reset gate
  adds a path from the core reset's synchroniser, whose release the constraints take as false; a Liberty model
  cannot hold that exception, and with both clocks' paths on one port it dropped the ``clk_axil`` register's early
  arc. ``d45798b`` cuts the synchroniser's clock arc in the view constraints, which the flat side of the check reads
  too, and sets the isolation bench to release 1.1's ``ID`` with ``TURNAROUND`` among the registers it reads.

Both steps were then run again on this build at ``3f77eb1``, which changes the view constraints, the isolation
bench, documents and CI alone, so the top's database and sign-off stand (``make checks check-views
FLOW_THREADS=8``)::

  checks       pass, 101 s
    PASS scan flush: 4 chains, 6850 cycles; PASS scan flush: 36 chains, 7664 cycles
    PASS isolation (RTL) and PASS isolation (routed netlists): no X at the outputs or in the top's registers
         while VDD_SNS was off, ID 0x4E53_0101 read
    PASS X after reset: no control output unknown once rst_n and chan_rst_n have acted
    pass niamey: 64791 cells, SLVT 16.9%; whole block: 549567 cells, SLVT 10.6% (at most 32.0%)
    every bad input failed with the line expected
  check-views  pass, 66 s (views written again with the new view constraints)
    view timing SS, TT and FF: 5914 arcs within 8.0 ps: PASS (worst -6.12 ps, setup of cell_in3_tvalid at SS)
    view pins: PASS, 796 signal pins as in the GDS and the netlist
    both bad inputs failed with the line expected

Since the views were written again, the top's hand-off folder of this build is that of ``3f77eb1``.

Not done
--------

The release bars (``signoff run --release``) were not run: with an item open they cannot pass. The second mutant
draw was not run on this top.
