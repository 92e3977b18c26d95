015: one reference for the port budgets
=======================================

The flat check of run 010 failed hold in ``scan_shift`` at FF by 5.5 ps on five AXI4-Lite outputs, while the
top's sign-off passed hold on the same build. Both read the committed constraints, whose port delays count from
the register that the sign-off helper's ``at_mean_arrival`` finds nearest the mean clock arrival. At the top the
partitions are blocks, so the mean is taken over the top's own registers. In the flat block the partitions'
registers are counted too, and the helper chose one of them, clocked at 505.5 ps against 493.2 ps for the top's
own reference at the late end. The router's timer also reads an output's ``-min`` delay from the reference
register's late arrival less the common path, where sign-off's timer reads it from the early arrival:

::

  Endpoint: s_axil_awready (output port clocked by clk)
                27.7    4.4  505.5 ^ u_chan2/u_projection/g_lane[0].u_lane/ring_im[3][26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  513.5   clock uncertainty
                      -25.6  487.8   clock reconvergence pessimism
                             487.8   data required time
                            -482.4   data arrival time
                              -5.5   slack (VIOLATED)

The fix gives the budgets one reference, the clock latency at the top's own registers, which
*Niamey-SIC interface*, section *Port timing*, now requires of the neighbours. ``flow/handoff_sdc.tcl`` writes
each level's constraints for every mode and corner with that latency as numbers, and the flat check reads the
top's files instead of measuring again on the flat block. Nothing missed after the change, so the hold ECO was
left as it was.

Build
-----

The build that seeded this run held a top routed before the ECO stages existed (flat setup −12.4 ps and
shift-mode hold −17.5 ps on it). The top was therefore rebuilt from synthesis by the flow of commit ``ebc1712``
on the routed partition of run 008, at two threads in 13.5 minutes. Its ECO swapped 588 cells and found no
shift-mode endpoint within 5 ps, and the old flat check gave exactly run 010's figures on it, so the "before"
column below is that build under the committed constraints.

.. list-table:: Clock latencies of the top's hand-off constraints (ps, early and late)
   :header-rows: 1

   * - Corner
     - ``clk``, ``func``
     - ``clk``, ``scan_shift``
     - ``clk_axil``
     - Divider's gate
   * - SS
     - 602.6, 691.6
     - 601.9, 690.2
     - 607.8, 704.3
     - 513.0, 587.9
   * - TT
     - 486.8, 560.1
     - 490.6, 560.6
     - 490.3, 565.1
     - 420.8, 481.0
   * - FF
     - 428.0, 488.7
     - 431.8, 493.2
     - 427.7, 491.0
     - 371.8, 424.1

Flat timing
-----------

.. list-table:: Flat check, worst slack (ps)
   :header-rows: 1

   * - Mode, check
     - Before
     - After
     - Worst path after
   * - ``func``, setup at SS
     - 3.0
     - 3.0
     - ``twiddle_re[10]`` to ``u_multiplier_ir/high[37]`` in a partition
   * - ``scan_shift``, setup at SS
     - 731.8
     - 731.8
     - ``u_power/sns_iso_ack`` to ``sns_iso_ack``
   * - ``func``, hold at FF
     - 8.4
     - 8.1
     - ``cell_in6_tvalid`` to ``u_chan6/u_input/cell_tready``
   * - ``scan_shift``, hold at FF
     - −5.5 (TNS −22.0)
     - 9.8
     - ``u_txref/reserved[3]`` to the scan input of ``u_txref/reserved[2]``

The earlier reference moves the input paths the other way. Setup from ``cell_in0_tvalid`` into its partition
fell from 13.0 to 6.6 ps, and shift-mode hold from ``cell_in6_tvalid`` from 22.1 to 11.9 ps. At the ports the
worst setup path is ``txref_tdata[19]`` (27.9 ps, before 34.2) and the worst shift-mode hold path
``s_axil_rready`` (12.5 ps). The AXI4-Lite outputs that failed now have about 50 ps of hold. Most of that comes
from reading the ``-min`` delay at the early latency, as sign-off does, and about 12 ps from the reference
register. Sessions took 23 to 35 s each.

Hand-off constraints against the helper
---------------------------------------

Each generated file was read alone by OpenROAD on the routed netlist (``final.v`` linked with the LEF views and
the SPEF of the corner), and each port's worst setup and hold slack (``slack_max`` and ``slack_min``) was
compared with that of the committed constraints read with the helper in a session of the same kind. Three
versions of the generator were compared this way. The first ran in the layout tool and wrote an output's
``-max`` delay with the early latency, as the layout tool's timer reads a reference register. Its outputs
missed by 38.1 ps on the partition at SS, and its delays against ``clk_axil`` by 424.1 ps (setup) and
371.8 ps (hold), the latency of the divider's gate, which the timer adds to a generated clock. The second took
the late latency for every ``-max``, the early one for every ``-min`` and the gate's latency off. It agreed
within 0.03 ps where both sessions took the same register, but the layout tool's helper chose other registers
for ``clk``. The committed version runs in OpenROAD, whose helper chooses as sign-off does.

.. list-table:: Largest difference of a port slack, generated against the helper (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Slacks compared
     - Second version
     - Committed
   * - ``niamey``, ``func``, SS
     - 1,436
     - 0.220
     - 0.001
   * - ``niamey``, ``func``, FF
     - 1,436
     - 0.721
     - 0.001
   * - ``niamey``, ``scan_shift``, SS
     - 1,398
     - 1.844
     - 0.001
   * - ``niamey``, ``scan_shift``, FF
     - 1,398
     - 4.914
     - 0.001
   * - ``niamey_chan``, ``func``, SS
     - 616
     - 0.095
     - 0.001
   * - ``niamey_chan``, ``func``, FF
     - 616
     - 0.109
     - 0.001
   * - ``niamey_chan``, ``scan_shift``, SS
     - 614
     - 0.510
     - 0.001
   * - ``niamey_chan``, ``scan_shift``, FF
     - 614
     - 0.821
     - 0.001

The remaining 0.001 ps is the files' rounding to 1 fs. The same ports are unconstrained under both files (the
reset, the power control, ``sns_iso_ack``, the unread AXI4-Lite response bits and, in ``func``, the scan
ports). The TT files were written but not compared. The flat figures above come from the committed version.
The second version's files had given 7.0 ps of shift-mode hold, on ``cell_in6_tvalid``.

The generator stops without a clock tree, and the flat check without its constraints:

::

  Error: handoff_sdc.tcl, 24 build/flow/niamey_chan/global_place.v has no clock tree: the clock port drives u_statistics/valid[2]$_DFF_P_/CLK
  Error: flat_timing.tcl, 30 missing build/flow/niamey/handoff/niamey_scan_shift_FF.sdc

The hold ECO
------------

The ECO stage still reads the committed constraints in the layout tool. At the top its helper takes the top's own
registers too, but it chose a register up to 4.9 ps from sign-off's in the shift mode, and the layout tool's
timer reads an output's ``-min`` delay at the late latency less the common clock path. Its own session read
7.0 ps on ``u_chan6/cell_tvalid`` where the flat check reads 11.9 ps. In the shift mode at FF, where it runs, the ECO
therefore judges the ports no better than the hand-off reference does, and it was not changed.

Sign-off
--------

The sign-off command's slack check passed on the rebuilt top (``signoff run signoff/niamey.toml --only slack
-j 2``, 428 s), on its own extraction and the partition's timing views:

::

  PASS  slack        42 of 42 items passed, 428 s
  figures: period_ns=0.941 setup_slack_ns=0.000351 hold_slack_ns=0.004323
  hold/scan_shift/FF 0.004323 ns (at least 0), s_axil_rready to u_regfile/arready_q$_DFF_P_/D
  output_hold/scan_shift/FF 0.047042 ns (at least 0), u_regfile/awready_q$_DFF_P_/QN to s_axil_awready
  hold/func/FF 0.004724 ns (at least 0), cell_in5_tvalid to u_chan5/cell_tvalid

Its output hold on ``s_axil_awready`` (47.0 ps) agrees with the flat check's, but it reads the hold from
``s_axil_rready`` 8.2 ps worse than the flat check (12.5 ps) and the ECO's session (7.6 ps), and setup into
the partitions' cell inputs at 0.35 ps. The flow's extraction and sign-off's differ there, and this was not
followed further.

Not run
-------

``make handoff`` was not run to the end, because it would build the top's views again. Its new targets that
write the constraints ran through make on the routed levels (12 sessions, about 12 minutes at two threads).

