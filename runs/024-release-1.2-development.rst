024: the mended top laid out in full, the package's bumps and the partition's rtl check
=========================================================================================

Release 1.2 mends six faults of release 1.1's top RTL (the join at a CPI boundary, two queued framing errors,
the turnaround monitor's start event, the power sequencer's exits from Wake and Open, and readies in reset) and
lays the top out in full from ``rtl/``, into which the turnaround ECO's patches were merged. This record keeps the
development runs on one build folder, each on the commit named, and the runs that decided the top's grid and the
partition's equivalence item. The release's own run is run 025.

Partition and top
-----------------

The partition was built from an empty folder at ``2854167``. Its clock stage wrote the same ``clock.def`` as runs
017, 019 and 022 (``553309cd...``) and its ``final.gds`` is release 1.0's (``8f000178712651d1``), as its RTL and
scripts are unchanged. The top then went from synthesis to GDS and views in about six minutes a run at eight
threads, so each step of the RTL was laid out in full as it landed.

===========================================  ===========  =====================  ==================
Top run, commit                              Cells         Setup SS, final (ps)   Hold FF, final (ps)
===========================================  ===========  =====================  ==================
A, ``f9e842d`` (the join's two mends)        51,349        +21.0                  +8.7
B, ``2e82530`` (all six mends)               51,725        +26.5                  +9.3
===========================================  ===========  =====================  ==================

Cells are synthesis's count, the partitions aside; release 1.1's patched top had 51,450. The slacks are those of
the flow's own final report after extraction. On B, ``signoff run signoff/niamey.toml --only
size,equiv,rtl,structure,crossings,sdc,constrained,exceptions,corners,parasitics,slack,clocks,electrical`` passed
all 13 checks: setup +18.2 ps at SS and hold +8.6 ps at FF in ``func``, 42 of 42 slack items, clock skew 56.1 ps,
port skew 26.5 ps, and the new false path from the reset synchroniser to the gated readies matched real paths
with its reason (``exceptions`` 3 of 3). The whole bench passed on the merged RTL (``--only lock,design,bench``,
twelve runs, 46 s).

Static drop from the package's bumps
------------------------------------

Release 1.1's sign-off fed ``VDD`` at 13 bumps of an east column at x = 675 um, whose pads would reach past the
die's 676.9 um edge, and ``VSS`` at 26 bumps centred on the west and south edges. ``flow/lib/bump_sources.py`` now
places a bump only where its 16 um pad lies on the die, ``VDD`` only over the spine and the west column, and feeds
a bump only on straps of its net under its pad. That leaves 25 ``VDD``, 144 ``VDD_SNS`` and 156 ``VSS`` bumps.

``--only ir`` on top B with those bumps (commit ``f8cf160``)::

  PASS  drop/VDD: 1.2217 % (at most 1.6), 8.55 mV at clock_strips_110468 (266.814, 325.89)
  FAIL  drop/VSS: 4.3591 % (at most 1.6), 30.5 mV at clkbuf_leaf_15_clock_registers_010202 (18.954, 356.94)

The drop map put the miss in the west column, rising from 10 mV at its ends to 30.5 mV beside the spine. The
column's only ``VSS`` strap on M9 stood at x = 11.6 um, fed before by the bumps on the west edge, and its cells
reached the next bumps only over M8. No ``VSS`` strap passed under any ``VSS`` bump's pad: the bumps stand at the
grid's corners and the strap 11.6 um east of each. A ``VSS`` strap at 46 um in every column (``c02b684``) took the
west column to 10.4 mV (1.48%).

That run and this one gave ``VDD_SNS`` 0%. The partition's power had been measured by ``--only power``, whose
report names no GDS, so the top's ``ir`` check found no run of the partition's layout and left the partitions'
548 mW out of both ``VDD_SNS`` and ``VSS``. The 46 um strap also fed partitions 0 and 4 no closer than 46 um from
their west edges, where the strap at 61.6 um had been fed before. The grid of ``9a2e41d`` therefore swaps the first
two straps of each column, so that ``VSS`` runs at 4 um and 46 um, 4 um to each side of every corner, and each
``VSS`` bump feeds both. Every partition column then has fed ground straps at most 21 um apart. The drop of that
grid with the partitions' power counted is below. It takes the partition's power from a full sign-off of the same
partition GDS: a ``make signoff`` from a clean clone of ``4cc77e1``, which was stopped after its partition step
(``SIGNOFF OPEN``, 27 checks passed, ``rtl`` open as below) once the grid had to change::

  PASS  drop/VDD: 1.2226 % (at most 1.6), 8.56 mV at clock_strips_110468 (266.814, 325.89)
  PASS  drop/VDD_SNS: 1.0311 % (at most 1.6), 7.22 mV at u_chan7 (592.296, 152.775)
  PASS  drop/VSS: 1.427 % (at most 1.6), 9.99 mV at clkbuf_leaf_1_clock_registers_010202 (3.564, 284.58)

.. list-table:: Worst static drop of the top at the measured peak, limit 1.6%
   :header-rows: 1

   * - Feed and grid
     - ``VDD``
     - ``VDD_SNS``
     - ``VSS``
   * - Release 1.1 (run 022): 38 ``VDD`` bumps with the east column, edge ``VSS`` bumps, ``VSS`` strap at 11.6 um
     - 1.24%
     - 1.03%
     - 1.45%
   * - Package bumps, grid unchanged (top's own power only)
     - 1.22%
     - not counted
     - 4.36%
   * - Package bumps, ``VSS`` strap added at 46 um (top's own power only)
     - 1.22%
     - not counted
     - 1.48%
   * - Package bumps, ``VSS`` straps at 4 and 46 um, partitions counted
     - 1.22%
     - 1.03%
     - 1.43%

The partition's rtl check
-------------------------

Release 1.1's partition configuration listed the regenerator's 64 result bits as retimed, with a reason that was
not true: synthesis keeps every register's name, and nothing retimes. Without that entry (``6092fca``) the
``equiv`` check passes (6 of 6) and ``rtl`` fails::

  fail macros: 3 of 1187 macro inputs differ from the RTL: u_regenerator.u_table.u_macro/wd_in[0], wd_in[16], wd_in[32]
  note: 3 registers of the RTL have no partner: u_regenerator.result[1][16], u_regenerator.result[0][16], u_regenerator.result[0][0]
  note: 3 registers of the final netlist have no partner: u_regenerator.result[0][0][0], u_regenerator.result[0][1][0], u_regenerator.result[1][0][0]

with 1,611 registers undecided behind them. ``result`` is declared ``logic [15:0] result [2][2]``, the only
two-dimensional register array in the partition. Synthesis and layout keep all 64 bits as
``u_regenerator/result[L][K][B]`` (marked kept in the register record, and scan flops of the same names in
``final.def``). The check's own RTL reader folds the inner dimension into the word, giving ``result[L][0..31]``
(its second reader gives four 16-bit words), so no bit pairs by name, and its pairing by behaviour leaves bit 0
of two or three words alone, which of them depending on the random draw (``--seed 2`` leaves two). A 14-line
module with the same declaration shows the renaming; the unpaired bits show only on the whole partition. This is
a fault of the sign-off command, so the item stands in ``signoff/pending`` with a reason that starts with
``tool:``, and the partition's layout is not changed to get round it. The final netlist's equality with the RTL
rests meanwhile on the ``equiv`` check (final against synthesized), synthesis's own proof of its netlist
(``PROOF-001``), and the project's equivalence of the globally placed netlist with the RTL (passed). The project's
equivalence of ``final.v`` ran out of its 900 s and proved nothing.

Not done here
-------------

Top B's DRC, LVS, routing, power, mutants and gatesim were left to run 025.
