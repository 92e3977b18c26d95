011: the partition's hold buffers and utilisation
==================================================

The routed partition of commit ebc1712 held 10,357 hold cells (11,450 inserted over the
clock and route stages, some later removed) and came to 56.1% utilisation against the
specification's 53%. Hold cells were counted in the routed database as the instances
that hold repair names ``hold*``, each classed by the pins that its chain of hold cells
finally drives: an ``SI`` pin (shift link), an SRAM pin, ``SE``, or any other pin
(functional). Of the 10,357, 8,711 drove only scan inputs.

Cause
-----

Every shift link was traced at the clock stage before repair, on the tree as built and
with placement wires at FF. Links between flops on the same clock net met the 10 ps
margin with few exceptions, while links from one clock gate's registers to another's, or
between a gate and the free clock, did not:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Mean hold slack
     - Under 10 ps
   * - same clock gate
     - 4,436
     - 24.5 ps
     - 1
   * - free clock on both ends
     - 3,574
     - 27.1 ps
     - 71
   * - across clock nets
     - 5,327
     - 12.5 ps
     - 2,167

Chains were stitched by place alone, and the gated registers of the statistics pass, the
lanes and the regenerator's coefficient latches lie interleaved with each other and with
free registers, so 40% of the links crossed clock nets. Such a link shares only the tree
above both gates. A typical one (``block_sums[1924]`` to ``ring[1][430]`` in the
statistics pass) got 5.6 ps of reconvergence credit and met hold by 7.0 ps, where a link
under one leaf buffer got 22.3 ps of credit and met by 24.6 ps. Clock to ``QN`` is about
39 ps at FF and the ``SI`` hold time about 8 ps, so a direct link needs no delay unless
the clocks split high in the tree.

The route stage multiplied this. The global routes read the clock nets far longer than
the router lays them, and repair there added 7,954 hold buffers, up to eight on one link.
Once extracted, the links that had four to eight buffers were 53 to 79 ps over hold.

Fix
---

* Each half strip of a chain is cut into bands of 20 um, and within a band the flops of
  one clock net follow each other. At the stitch 204 links cross clock nets, against
  5,204. Grouping whole half strips by clock net (the first version) left 21 links over
  40 um, and bands keep that to one, as before.
* Hold repair at the clock stage may use the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), which stay barred for every other repair.
* On the global routes hold is mended only where it fails, and nothing is kept in hand
  there. The 15 ps margin stays for the repair on extracted wires. A margin of 0 without
  that option still padded 1,457 buffers.
* With the hold cells gone the routed content still came to 22,081 um² in the first
  route, 54.2% of the old core, so the outline was derived again from it. The outline
  now holds the synthesized content at 52%, which gives 144.720 x 289.440 um
  (41,888 um², under the 42,000 um² goal). A repair or hold margin per class of
  endpoint is not offered by the repair command, so none was set.

Barring the clock inverters (``CKINVDC*``) from repair was tried, because one of them
stood on a long shift link. Setup on the global routes then ended at −189 ps after
repair, against +4.7 ps without the bar, with an SRAM's address pins worst. The earlier
build had such inverters on an SRAM's nets, so the bar was dropped before routing.

Results
-------

Both routes ran to GDS and views with 4 threads. The first is the flow of commit 7fe9712,
the second that of commit 71a24fe with the route stage of commit 188b519, before the
partition's clock tree work of run 012. Sign-off ran its ``slack`` and ``electrical``
items on each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ebc1712
     - First route
     - Second route
   * - Hold cells on shift links
     - 8,711
     - 569
     - 478
   * - Hold cells on functional paths
     - 1,634
     - 1,288
     - 293
   * - Hold cells on SRAM inputs, ``SE``, both kinds
     - 1, 2, 9
     - 0, 1, 0
     - 0, 0, 0
   * - Hold cells in all (of which delay cells)
     - 10,357 (0)
     - 1,858 (307)
     - 771 (307)
   * - Hold cells inserted: clock, global route, extracted
     - 3,241, 8,091, 118
     - 484, 1,480, 211
     - 484, 61, 413
   * - Cells, taps and fill aside
     - 70,959
     - 61,918
     - 60,713
   * - Cells and taps (um²)
     - 10,894.7
     - 10,142.4
     - 10,051.6
   * - Core (um)
     - 142.560 x 285.660
     - 143.856 x 288.360
     - 143.856 x 288.360
   * - Utilisation (own check)
     - 56.1%
     - 53.2%
     - 53.0%
   * - Route stage: setup SS, hold FF
     - +3.0 ps, +15.1 ps
     - +19.3 ps, +15.1 ps
     - +13.6 ps, +15.0 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Sign-off setup, hold (worst mode and corner)
     - not run
     - +26.6 ps, +13.1 ps
     - +26.6 ps, +10.7 ps

Sign-off on the second route, both items passed (36 of 36 and 13 of 13):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +26.6 ps
     - +30.8 ps
   * - ``func``
     - TT
     - +161.3 ps
     - +21.7 ps
   * - ``func``
     - FF
     - +187.4 ps
     - +10.7 ps
   * - ``scan_shift``
     - SS
     - +4,599.9 ps
     - +30.8 ps
   * - ``scan_shift``
     - TT
     - +4,711.1 ps
     - +21.7 ps
   * - ``scan_shift``
     - FF
     - +4,769.1 ps
     - +10.7 ps

::

  hold/func/FF 0.010749 ns (at least 0), scan_in[2] to chan_id_q[2]$_DFF_P_/SI
  setup/func/SS 0.026553 ns (at least 0), u_projection/g_lane[1].u_lane/factor_im[26]$_DFF_P_/QN
      to u_projection/g_lane[1].u_lane/u_multiplier_ir/high[36]$_DFF_P_/D

The worst hold is a port path, which sign-off read at 10.7 ps where the flow's repair
keeps 15 ps. The SRAM
figures rest on typical-only models and are estimates. The scan flush of the routed
netlist passed on both routes (4 chains of 3,360 and 3,361 flops, 6,850 cycles), and the
placed netlist is equivalent to the RTL with ``scan_en`` at 0.

Failed or unchecked
-------------------

* The floorplan check fails its chain item on the placed DEF: two chain links pass a
  ``CKINVDCx20`` that setup repair put on a net which also feeds logic, and the check
  follows only buffers, inverters and delay cells named ``BUF``, ``INV`` and ``HB``. On
  the routed DEF the same check passes, since those cells were sized away.
* Utilisation is 53.0% when rounded to a tenth (21,989.7 um² over 41,482.3 um², 53.01%).
  At 53.00% exactly the core would need about 41,490 um², so little is left in hand.
* The top was not rebuilt. The partition grows by 1.296 um across and 2.7 um up, so the
  top's floorplan, its die (at most 438,000 um²), its chains, which use the same stitch,
  and its flat timing are unchecked.
* Only the ``slack`` and ``electrical`` items of sign-off ran, not a full sign-off.
