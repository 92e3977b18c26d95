017: the partition's drop on VSS, the top's port skew, and make signoff again
============================================================================

Run 016 left three sign-off misses and one own check open: the partition's static drop
on ``VSS`` (0.91% against 0.8%), the top's port skew at TT and FF (50.1 and 53.9 ps
against 47.05 ps, at a strip register), the top's levels with the partition, and the flat
block's skew at SS (107.7 ps against 100 ps). Each fix was judged on a trial build that
started from run 016's synthesized netlists and ran both levels from the floorplan to
their views (``FLOW_THREADS=8``), with ``signoff run --only`` on the items concerned.
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``ebb0ffa`` then followed; its figures are the same as the trial build's wherever
both were read, since the flow repeats exactly at a fixed thread count.

Trial build
-----------

===========================================  ==============================================  =================================
Tried                                        Seen                                            Kept
===========================================  ==============================================  =================================
a VSS and VDD strap pair on M5 at each row   global routes of the partition overflowed on    no
end beside an SRAM keep-out (7 pairs)        6,734 tracks against 3,876 in run 016, setup
                                             -201.6 ps on them, so the route stage stopped
                                             at its floor of -200 ps; the pairs take M5
                                             tracks from the SRAMs' pin channels
each SRAM's clock buffer under the nearest   the nine buffers legal within 0.63 um of their  yes
M5 strap pair over a row, 2.6 to 6.2 um      pair's centre; global routes then read
from its pin                                 -271.1 ps, at a hold buffer (BUFx2) that drove
                                             one write-data bit to four SRAMs at 674 ps
                                             of slew
slew mended once more after hold repair on   global routes -110.6 ps (run 016: -129.7 ps),   yes
the partition's global routes                routed and extracted +4.1 ps in the flow
a delay buffer ahead of a clock gate is no   the top's SRAM u_pstore/g_bank[0], clocked at   yes
leaf for an SRAM's clock                     555.0 ps in run 016 (53 ps after the register
                                             mean), now hangs on a register leaf
the strips' registers padded 40 ps ahead     the clock stage put the strip registers at      yes
of the partitions' mean                      about 400 to 409 ps against a mean of 443.2 ps
                                             (estimate, SS)
===========================================  ==============================================  =================================

The partition's sign-off on the trial build (``--only slack,power,ir``)::

  PASS  slack        36 of 36 items passed, 372 s
  PASS  power        3 of 3 items passed, 1504 s
  FAIL  ir           2 of 3 items passed, 1730 s
          fail pending/drop/VSS: nothing fails under the pending row niamey_chan:ir:drop/VSS: remove the row
  figures: power_mw=68.513 period_ns=0.941 setup_slack_ns=0.005794 hold_slack_ns=0.012806

The static drop reads 0.52% on ``VDD`` and 0.56% on ``VSS`` (run 016: 0.74% and 0.91%),
and the only failure is the pending row that no longer has a miss under it; the row was
then removed. The top's sign-off on the same trial build (``--only clocks,slack``)::

  PASS  slack        42 of 42 items passed, 486 s
  FAIL  clocks       13 of 15 items passed, 1400 s
          fail pending/port_skew/func/TT/clk: nothing fails under the pending row ...: remove the row
          fail pending/port_skew/func/FF/clk: nothing fails under the pending row ...: remove the row
  figures: period_ns=0.941 setup_slack_ns=0.002106 hold_slack_ns=0.00268

The worst strip register now stands +16.0, +31.5 and +39.6 ps from the register mean at
SS, TT and FF (``cell_tready_port[2]``, from sign-off's sink arrivals), against 47.05 ps.

The own clock tree check on the trial build fails at both corners::

  niamey SS: insertion 543.7 ps, skew 113.6 ps (earliest u_regfile/arready_q 430.2 ps,
             latest u_solver/u_scale/g_root[15].u_word/held_n[5] 543.7 ps)
  niamey FF: insertion 390.1 ps, skew 103.4 ps (earliest u_regfile/pwr_shift[2] 286.7 ps,
             latest u_chan6/u_grid/statistics_word[75] 386.0 ps)

Both ends are the top's own registers at SS. A session that read the routed top with
placement parasitics and then with its extraction (SS) showed why the clock stage's
balance does not hold once routed: the partitions' clock pins read 356 to 368 ps on the
estimate, west and east alike, and 315 to 326 ps (west) against 340 to 350 ps (east)
extracted. The routed tap net leaves M6 for M4 and M5 at about fifteen places along the
spine. The top's register groups, level within 9 ps on the estimate, spread from 488 ps
(west) to 534 ps (east) mean once extracted, and the clk_axil registers spread 70 ps
among themselves (437.6 to 506.9 ps). A balancing step on the routed database from the
extraction, or a trunk laid before the signals, is the next step; neither was built in
this session.

make signoff from a clean checkout
----------------------------------

The steps, from ``build/signoff/steps``::

  pass  signoff-clean         0 s
  pass  chan-views          910 s
  pass  signoff-chan       2197 s
  pass  top-views           587 s
  pass  handoff             574 s
  FAIL  check-clock-tree     32 s
  pass  check-flat           80 s
  pass  checks              121 s
  pass  check-upf             0 s

The partition signs off on its final outline::

  PASS  slack        36 of 36 items passed, 380 s
  PASS  rtl          7 of 7 items passed, 1964 s
  PASS  ir           2 of 2 items passed, 2137 s
  PASS  drc          3 of 3 items passed, 2144 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2186 s
  figures: ... die_area_um2=41888 cell_area_um2=9891.1 power_mw=68.513 period_ns=0.941
           setup_slack_ns=0.005794 hold_slack_ns=0.012806 ...
  SIGNOFF PASS niamey_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off of the same build (``build/signoff/steps/signoff-top.log``)::

  FAIL  electrical   7 of 13 items passed, 658 s
          fail slew/func/SS: 2 pins over; worst g_edge[5].g_clamp[0].u_clamp/u_and/B 0.4057 ns
               (at most 0.32), rebuffer7167/A 0.3925 ns (at most 0.32)
          (the same two pins at TT and FF and in scan_shift)
  PASS  slack        42 of 42 items passed, 665 s
  PASS  coverage     3 of 3 items passed, 1069 s
  PASS  power        3 of 3 items passed, 1193 s
  PASS  rtl          7 of 7 items passed, 1292 s
  PASS  clocks       13 of 13 items passed, 1313 s
  PASS  gatesim      20 of 20 items passed, 1367 s
  PASS  lvs          7 of 7 items passed, 1475 s
  PASS  ir           3 of 3 items passed, 1896 s
  PASS  routing      6 of 6 items passed, 2329 s
  PASS  mutants      2 of 2 items passed, 3215 s
  PASS  drc          3 of 3 items passed, 7500 s
          note: the deck ran on 884 of the die's 4420 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: synth_cells=49681 die_area_um2=4.3647e+05 cell_area_um2=10936 power_mw=585.6
           setup_slack_ns=0.002106 hold_slack_ns=0.00268 ...
  SIGNOFF FAIL niamey (not signed off): 28 passed; failed: electrical; not applicable: frozen,
           antenna, rebuilt, faults, record

The port skew now passes at every corner, and the levels with the partition. The whole
``make signoff`` took 11,192 s, the top's DRC 7,500 s of it.

Both are single-load nets from a BUFx16f on the spine to a strip cell at the south edge,
about 300 um long across a partition, where no buffer can stand. A session on the routed
top read the first at 249 ps of slew on the flow's extraction and at 406 ps on sign-off's
extraction of the same routes. The two give the net nearly the same resistance and
capacitance (3,987 and 3,995 ohm, 49.1 and 51.9 fF), but sign-off's extraction lumps it
into 11 resistor segments where the flow's has 83, and the slew of a 4 kohm wire depends
on where its capacitance sits. The database already holds the kit's cut resistances
(17.2 ohm on V1), so a trial that set them again changed nothing and was stopped. The
flow found 17 signal nets that cross a partition on the trial build of run 018; the top of
run 016 and that trial build had no slew miss, so whether one appears depends on where the
repair's buffers fall. A wide rule on the nets that cross a partition, as the clock
feeds have, or a slew margin for them, is the next step. The six items are listed in
``signoff/pending``.

The own checks on the same build:

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
Flat timing, func, SS setup        +4.0 ps                                     pass
Flat timing, scan_shift, SS setup  +683.2 ps                                   pass
Flat timing, func, FF hold         +6.9 ps                                     pass
Flat timing, scan_shift, FF hold   +6.9 ps                                     pass
Clock tree, flat, SS               insertion 543.7 ps, skew 113.6 ps           fail
Clock tree, flat, FF               insertion 390.1 ps, skew 103.4 ps           fail
Clock tree, partition alone        218.8 ps / 34.8 ps (SS), 155.5 / 31.4 (FF)  pass
Utilisation, partition             53.0%                                       pass
SLVT share                         block 11.7% (partition 9.8%, top 26.0%)     pass
Scan flush                         4 and 36 chains                             pass
Isolation, RTL and netlists        no unknown                                  pass
X after reset                      none                                        pass
=================================  ==========================================  ======

Each check's bad input failed as required. CI (``.ci/run`` from a clean clone with an
empty ``HOME``, commit ``ebb0ffa``) passed its 7 steps in 1,562 s, beside this run.
