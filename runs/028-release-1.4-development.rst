028: the flat clock skew mended on the routes, and the ECO stages on sign-off's port reference
==============================================================================================

Release 1.3's top missed the flat block's clock skew at SS: the clock tree check of run 027 read 117.1 ps against
the specification's 100 ps (78.7 ps at FF). Run 026 had tried two mends and kept neither, because each left
inputs short of hold at sign-off. This record finds why, mends both causes in the top's flow, and lays the top out
again on the development build. The release's own run is run 029.

Why the hold ECO missed sign-off's reference
--------------------------------------------

Sign-off counts the port budgets from the register clocked nearest the mean of the top's registers, one corner at
a time (``at_mean_arrival`` in the constraints). On run 027's files, at FF in ``func``, the flow's hold session and
sign-off chose different registers, and read the same register's clock 82 ps apart:

===========================================  =====================  =====================
``u_sequencer/p_phase[2]``, clock at FF      Hold session           Sign-off
===========================================  =====================  =====================
mean clock arrival, top's registers          339.0 ps (14,758)      416.8 ps (14,756)
this register, early : late                  313.0 : 356.1 ps       389.0 : 444.6 ps
the four trunk buffers and the west branch,  13 / 28 / 33 / 46 /    12 / 44 / 51 / 71 /
delay each (early)                           35 ps                  49 ps
===========================================  =====================  =====================

Below the branch the cells took nearly the same delay in both (the first delay buffer 26 against 31 ps, each
of the others within 0.6 ps). The difference lies in the wires of the clock trunk,
which run 0.16 um wide on M6 and M7. The router's extraction gave one trunk segment 717 ohm and 35 fF; sign-off's
extraction, OpenROAD's extractor with the platform's rules and via resistance, gave the same wire 2,924 ohm and
22 fF. The rest of the tree hangs below the trunk, so a slower trunk moves every register alike; by reasoning, not
measured path by path, it changes a port's hold through the register chosen as reference and through the 5% early
and late derates, which scale the longer trunk on both the reference's early clock and the capture register's late
one.

With sign-off's SPEF read into the router's timer on run 027's layout, the session read sign-off's mean to 0.1 ps
(416.81 against 416.79 ps) and chose its reference register. It read the worst ``func`` hold at FF 1.4 ps below
sign-off (+1.46 against +2.8 ps) and the worst ``scan_shift`` hold 0.2 ps below (+2.28 against +2.48 ps). The
flow's own OpenROAD script (``flow/niamey/extract.tcl``) on run 027's final DEF wrote a SPEF equal to sign-off's
but for its date and divider.

The same session cannot judge both modes: with the ``func`` constraints read first, the ``scan_shift`` constraints
kept ``func``'s reference register and case analysis (+1.46 ps where a session of its own read +2.28 ps).

The mends (``ab0daef``)
-----------------------

* ``flow/niamey/skew.tcl``, a new stage after routing, on the router's extraction, as the flat check reads it.
  Every clock gate with a register later than the partitions' latest takes SLVT twins of itself and of the delay
  buffers that only it loads. A strip root with a register more than 85 ps before the latest takes RVT twins of
  its own delay buffers. Twins keep footprints, so no wire moves.
* ``flow/niamey/extract.tcl`` writes OpenROAD's extraction of each ECO stage's input. ``eco.tcl`` times on the
  extraction of the skew stage, and ``eco_hold.tcl`` runs twice: ``func`` on the ECO's extraction (stage
  ``eco_hold``), then ``scan_shift`` on ``eco_hold``'s (stage ``eco_shift``). Each session is alone at FF. Every
  endpoint, from a port or not, has the same 5 ps margin. The note for an output-port endpoint is printed once.

The development build
---------------------

Build folder ``/var/cache/niamey/w028``, from release 1.3's build of run 027; the stages up to ``route`` were
unchanged and not run again. Two first starts of the skew stage, before ``ab0daef``, were stopped by
script faults and are not counted: one named the corner ``SS`` in a session that had read its one corner unnamed
(``STA-0102``), and one looked for the strip roots by a pattern that missed their numbered names, so it found no
early strip. From ``route`` on, at eight threads (about six minutes):

* Skew stage at SS: top registers 437.7 to 556.0 ps, the partitions' latest 530.5 ps. 69 gates took 176 SLVT
  twins, and one strip 2 RVT twins; the top's registers then read 450.7 to 530.7 ps.
* ECO at SS, before, on sign-off's extraction: setup −15.6 ps (``chan_held[400]``). One round swapped 859 cells
  to SLVT (1,462 in five rounds on run 027's database with the router's extraction), and three port buffers,
  ``cell_in0_tvalid`` to ``cell_in2_tvalid``, went from ``BUFx4`` to ``BUFx6f``. Sizing found no setup miss, and
  hold repair at SS added 17 buffers.
* Hold, ``func`` at FF: port budgets from ``u_solver/u_scale/g_root[11].u_word/held_n[10]``; −7.3 ps before, 52
  buffers in two rounds.
* Hold, ``scan_shift`` at FF: port budgets from ``u_solver/u_scale/g_root[15].u_word/held_n[15]``; −23.5 ps
  before, 18 buffers in three rounds. The detailed route left 0 markers.

The flat clock check (``make check-clock-tree``)::

  clock tree niamey SS: insertion 525.0 ps (limit 595.0), skew 83.5 ps (limit 100.0) over 122719 clock pins, PASS
  clock tree niamey FF: insertion 371.8 ps (limit 595.0), skew 73.1 ps (limit 100.0) over 122719 clock pins, PASS

At SS the earliest register is ``cell_tready_port[5]`` (441.5 ps) and the latest a partition's
(``u_chan6/u_grid/statistics_word[75]``, 525.0 ps). At FF the earliest is a solver word register,
``u_solver/u_inputs/g_rhs[25].u_word/held_n[7]`` (298.7 ps).

Sign-off's timing on this build: ``signoff run signoff/niamey.toml --only corners,parasitics,slack -j 6``
(234 s), then ``--only clocks,electrical`` (966 s), each with its own output folder::

  PASS  parasitics   3 of 3 items passed, 233 s
  PASS  slack        42 of 42 items passed, 234 s
  PASS  corners      11 of 11 items passed, 234 s
  figures: period_ns=0.941 setup_slack_ns=0.025434 hold_slack_ns=0.00519
  PASS  electrical   13 of 13 items passed, 233 s
  PASS  clocks       13 of 13 items passed, 966 s

=========================  ==========  ==========  ==========
Slack, sign-off            SS          TT          FF
=========================  ==========  ==========  ==========
setup, ``func``            +25.4 ps    +144.6 ps   +210.5 ps
hold, ``func``             +20.0 ps    +12.3 ps    +5.4 ps
hold, ``scan_shift``       +20.0 ps    +12.3 ps    +5.2 ps
=========================  ==========  ==========  ==========

The worst setup path runs from ``u_solver/u_scale/head_root[9]`` to ``u_solver/u_scale/u_im/part_n[1][25]``; the
worst holds are ``u_solver/u_mac/result_im[37]`` to ``result_im[39]`` (``func``) and ``txref_tdata[37]`` to
``u_txref/intake_data[37]`` (``scan_shift``). Release 1.3 read +9.4 ps and +2.5 ps. The port skew at SS was
23.8 ps against 47.05 ps (``cell_tready_port[5]``), and the clock slew 36.3 ps.

The flow's own final report, under the flow's constraints on the router's extraction, reads setup +2.2 ps at SS;
sign-off, on its own extraction, reads +25.4 ps.

After the release
-----------------

At ``4d6d1a5`` the skew stage reads its one corner as ``SS`` and calls the flow library's ``pin_arrival`` and
``pin_slew`` in place of its own copies of them. ``make top-finish`` on this build ran the skew, ECO and both hold
stages again: the skew stage reported the same figures (69 gates, 176 SLVT twins, one strip, 2 RVT twins, top
registers 450.7 to 530.7 ps), and the last hold stage's database came out byte for byte as before, so the final
stage's fingerprint did not change. The flat clock check read 83.5 and 73.1 ps and flat timing setup +2.2 ps and
hold +5.8 ps again, each bad input failing as expected.

Not run here
------------

DRC, LVS, routing, power, IR drop, mutants, gatesim and the other own checks were left to run 029, which builds
both levels from a clean checkout.
