016: make signoff from a clean checkout, first attempts
======================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` was started from a
clean clone with an empty ``build/`` on the merged work of runs 011 to 015. Each attempt
stopped at a fault that a later step would have failed on, and the next attempt started
again from a clean build with the fix. None has yet run to the end, so no figure of this
record is a sign-off of the final build.

Stage times of the flow, from the step logs of the attempts:

=====================================  ==========
Step                                   Wall time
=====================================  ==========
Partition, synthesis to views          472 to 549 s
Partition sign-off, to its sdc item    943 s (rtl still running)
Top, synthesis to GDS and views        about 15 min beside the partition's sign-off
=====================================  ==========

Faults found and the fixes that followed
----------------------------------------

=======================================  ===============================================  ===========================================
Found                                    Cause                                            Fix (commit message names it)
=======================================  ===============================================  ===========================================
partition ``rtl``: 3 of the              the register check matched no partner for        ``[[retimed]]`` on ``u_regenerator.result*``
regenerator's result bits unmatched,     bits 0 of three result words on a synthesized    in the partition's configuration; equiv, on
1,612 registers undecided                netlist that it had matched in full in run 008   the same netlists, passes
top router: 1 M6 spacing marker at       the top's M6 pair at 0.513 um offset stood       the M6 pairs move in whole rows to 3.213 um;
``u_chan4``'s corner                     57 nm from the partition's edge once the         a shift of one M6 track instead left 70
                                         outline grew to 289.44 um                        markers at the spine's first row
top router: 6 "Outside Die" markers      a strip's 0.16 um clock feed on the last M6/M7   M6 and M7 keep 0.3 um from the north and south
                                         track at the north edge                          edges during routing
top ``slack``: hold at FF -13.7 ps on    the top padded to the partitions' latest less    padding to the partitions' mean again
``cell_in5_tvalid``                      half the skew limit, ahead of their mean
top ``slack``: hold at FF -17.7 ps       the top's registers are reached through cells,   the partition's cell stream may come 40 ps
(func) and -19.4 ps (shift) on           the partitions through the wire-bound trunk,     early, so its hold repair pads the short
``cell_in4_tvalid``, setup +8.2 ps       so the top runs about 90 ps ahead at FF while    input paths; not yet judged
                                         matching at SS
=======================================  ===============================================  ===========================================

The hold path of the last trial top (``signoff run signoff/niamey.toml --only slack``)::

  ^ u_solver/u_scale/out_row[0]$_DFF_P_/CLK    0.4107   (reference register, FF, early)
  v cell_in4_tvalid (in)                       0.4111
  v port_cell_in4_tvalid10299/Y (BUFx4)        0.4276
  v u_chan4/cell_tvalid (niamey_chan)          0.4383   data arrival
  ^ u_chan4/clk (niamey_chan)                  0.3475
    clock uncertainty                          0.0080
    library hold time                          0.1005   0.4560 required
                                              -0.0177   slack (VIOLATED)

At SS the same kind of path (``cell_in1_tvalid``) has its reference register at 644 ps and
the partition pin at 379 ps, and meets setup by 8.2 ps: the trunk to the partition pins is
wire and barely changes between corners (347 and 379 ps), while the top's register tree,
with its 110 padding buffers, changes by half.

Fourth attempt
--------------

The fourth attempt (commit ``3c713b9``) ran the partition and its sign-off to the end,
and the top's flow to its views, with no router marker left after the top's ECO stages.
The partition's sign-off::

  PASS  slack        36 of 36 items passed, 337 s
  PASS  rtl          7 of 7 items passed, 1376 s
  FAIL  ir           1 of 2 items passed, 1644 s
          fail drop/VSS: 0.90686 % (at most 0.8), 6.35 mV at
          u_grid/g_sram[2].u_sram/clock_u_grid_g_sram2.u_sram_u_macro9414 (53.028, 164.16)
  PASS  drc          3 of 3 items passed, 1817 s
  PASS  mutants      2 of 2 items passed, 1856 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF FAIL niamey_chan (not signed off): 27 passed; failed: ir

==============================  ==============  ==============
Partition                       Run 008         Run 016
==============================  ==============  ==============
Outline                         41,125 um²      41,888 um²
Cell area                       10,748.6 um²    9,965.7 um²
Setup at SS                     +13.4 ps        +6.5 ps
Hold at FF                      +11.7 ps        +11.4 ps
Power over its window           70.45 mW        69.82 mW
Static drop, VSS                0.70%           0.91% (fail)
==============================  ==============  ==============

The drop on ``VSS`` gathers at a grid SRAM's clock buffer, which stands at the end of a
row cut short by the SRAM's keep-out, past the last M5 strap, so that its current runs
along the M1 and M2 rails alone. The new tree (run 012) put the buffer there; the cell
area fell by 783 um² with the hold cells of run 011. An M5 strap at each SRAM's pin edge,
or the buffer kept under a strap, is the next step, and was not built in this session.
The top's sign-off was started after the partition's and had not ended when this record
was written.

The top's sign-off of the same build, as far as it had come when this record was
written (the partitions at their own run's 69.82 mW)::

  PASS  equiv        6 of 6 items passed, 266 s
  PASS  bench        13 of 13 items passed, 604 s
  PASS  electrical   13 of 13 items passed, 700 s
  PASS  slack        42 of 42 items passed, 703 s
  PASS  macros       11 of 11 items passed, 724 s
  PASS  power        3 of 3 items passed, 1101 s
  PASS  rtl          7 of 7 items passed, 1191 s
  PASS  gatesim      20 of 20 items passed, 1200 s
  PASS  lvs          7 of 7 items passed, 1481 s
  FAIL  clocks       11 of 13 items passed, 1553 s
          fail port_skew/func/TT/clk: 0.050078 ns (at most 0.04705), cell_tready_port[1]$_DFF_P_/CLK
               at 0.5217, mean 0.4716; 1 of 336 port registers over
          fail port_skew/func/FF/clk: 0.053916 ns (at most 0.04705), cell_tready_port[1]$_DFF_P_/CLK
               at 0.4715, mean 0.4176; 3 of 336 port registers over
  PASS  ir           3 of 3 items passed, 1917 s
  PASS  routing      6 of 6 items passed, 2233 s
  PASS  mutants      2 of 2 items passed, 3113 s

The top's static drop passes on every rail: ``VDD`` 1.44%, ``VDD_SNS`` 1.05% (at
``u_chan7``) and ``VSS`` 1.51%, against the 1.6% share, the partitions at their own
run's 69.82 mW. The port skew fails at TT and FF on a north strip's ``cell_tready`` register, clocked
about 50 ps after the port registers' mean: the strips' roots are padded with the other
groups at SS, at the far end of their feed across a partition, and the padding's cells
and the feed's wire scale apart between corners. The cell inputs' hold at FF, which
failed every trial top before, now passes: the
partition's own hold repair padded its short input paths once its constraints let the
stream come 40 ps early. The own checks, run beside it:

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
Flat timing, func, SS setup        +9.9 ps                                     pass
Flat timing, scan_shift, SS setup  +717.1 ps                                   pass
Flat timing, func, FF hold         +6.5 ps                                     pass
Flat timing, scan_shift, FF hold   +6.5 ps                                     pass
Clock tree, flat, SS               insertion 555.0 ps, skew 107.7 ps           fail
Clock tree, flat, FF               insertion 371.0 ps, skew 70.1 ps            pass
Clock tree, partition alone        215.8 ps / 32.1 ps (SS), 154.4 / 30.7 (FF)  pass
Utilisation, partition             53.2% (53% when rounded)                    pass
SLVT share, block                  19.5% (partition 19.7%, top 18.0%)          pass
Scan flush                         4 and 36 chains                             pass
Isolation, RTL and netlists        no unknown                                  pass
X after reset                      none                                        pass
=================================  ==========================================  ======

Each check's bad input failed as required. The insertion delay now meets both the
specification's 595 ps and the plan's 575 ps budget, but the skew at SS is 7.7 ps over:
the top's groups, padded to the partitions' mean, hold their earliest register within the
limit less 20 ps of the partitions' latest only by the clock stage's estimate, which reads
the tap and branches about 45 ps fast (run 014).

CI (``.ci/run`` from a clean clone with an empty ``HOME``, commit ``3c713b9``) passed its
7 steps in 1,718 s, beside the attempt above.

Not run
-------

The top's DRC on the new grid had run 158 of its sampled windows, about a fifth, when the
session ended, so its result, and with it the top's verdict, was not known then. It was run
again on the same build in the next session (``signoff run signoff/niamey.toml --only drc
-j 5``, its own output folder)::

  PASS  drc          3 of 3 items passed, 8713 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
          note: 1411945 markers lie in 17 rules that stock blocks break too, and are not judged

So the top of run 016 failed sign-off only on its port skew at TT and FF and on the
partition's levels. The partition's power under ``power.macro_mw`` now comes from the
partition's own run of the same build (the run 013 trial counted 70.45 mW a partition this
way, as the stated figure had).
