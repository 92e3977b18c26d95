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

Not run
-------

No attempt reached the top's sign-off, DRC of the new grid, the IR check on the final
outline, or the own checks on the final build. A fourth attempt was started on commit
``3c713b9``. The partition's power under ``power.macro_mw`` now comes from the
partition's own run of the same build (the run 013 trial counted 70.45 mW a partition this
way, as the stated figure had).
