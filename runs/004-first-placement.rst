004: first placement of both levels
===================================

Both levels were placed at 941 ps from exported commits of the RTL: the partition
outline derived from its cell area at 53%, scan flops swapped in after the floorplan,
chains stitched by location after a first global placement, then repair and detailed
placement. The top placed the eight partitions from the partition's abstract (LEF, and
Liberty written from the placed database with ideal clocks, one corner a session).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``niamey_chan``
     - 143.424 x 286.740
     - 53.4%
     - +19.4
     - 0
     - 0
   * - ``niamey``
     - 671.328 x 639.360
     -
     - −89.9
     - −4,008
     - 138

The die is larger than the plan's 635 x 615 um because the partition is larger than its
first estimate of 134 x 267 um.

Worst paths at the top::

  u_solver/u_scale/u_re/high_part_n[29]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  869.21  959.15  -89.94 (VIOLATED)
  u_solver/u_scale/u_im/high_part_n[27]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  880.78  943.57  -62.79 (VIOLATED)
  u_txref/u_recip/recip[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  870.49  931.97  -61.48 (VIOLATED)

Of the 138 misses, 124 are in the solver: the scaler's state decode selects its operand
in the same cycle as the partial products (26 cells), the five-term accumulate (18
cells) and the reciprocal square root's seed square into its estimate (23 cells). Eight
are in the reference intake's reciprocal and power, and one is a channel's ``tready``
register in the south strip, reached in one cycle from the power sequencer's clamp
enable in the west column. The slew report also shows the clamp enable nets at up to
626 ps against 320. Each of these goes back to the RTL: the solver's decode and
accumulate get their own stages, and every partition gets a local register copy of the
clamp enable.

Not checked here: hold (−7.7 ps in the partition before any hold repair), the clock tree,
and every corner but SS. Successive placements of the same netlists differed by about
50 ps in the top's worst slack. Figures that rest on the SRAMs' typical-only models are
estimates.
