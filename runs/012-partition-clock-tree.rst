012: the partition's clock tree
===============================

The block's insertion delay stood at 669.4 ps at SS against the 595 ps of *Niamey-SIC
interface*, section *Port timing*. This run took the partition's own tree apart and
rebuilt it three ways, each judged on the clock stage's estimate, and routed the two
that the estimates favoured. The first of these is kept. The aim was at most 200 ps
from the partition's ``clk`` pin to its latest register at SS, extracted.

Every extracted figure here is measured as the clock tree check measures the partition
alone: the routed netlist with its own SPEF, ``clk`` created on the pin with no driver in
front of it and no derate, each clock pin at the midpoint of its early and late rising
arrival. The clock stage's estimates come from a session of the stage's own steps with
the extraction rules loaded (``set_extraction_rules_file``), counted from the port, and
from the global routes of the same database (``estimate_parasitics -global_routing``).

Where the delay went
--------------------

The routed partition of run 008, which run 010's top was built on, clocked its
registers 218.9 to 280.8 ps after the pin (mean 243.8 ps) and its SRAMs 223.4 to
276.2 ps. The pin sits on the south edge at x = 60.8 um, and the far corners lie about
370 um from it by Manhattan distance. The tree had 375 buffers (``BUFx12f``) over 296
leaves of 50 registers at the median, with 7,588 registers eight cells deep and 5,855
nine deep. Of the 13,443 registers 8,872 sit behind the 22 clock gates. The latest
register is one of them:

.. list-table:: Latest register at SS before this run, ``u_statistics/ring[3][404]``
   :header-rows: 1

   * - Stage
     - Net before it
     - Wire (ps)
     - Cell (ps)
     - Arrival (ps)
   * - root buffer at the pin
     - port
     - 0.1
     - 13.1
     - 13.2
   * - first level, 91 um north
     - 92 um, one load
     - 12.8
     - 24.3
     - 50.4
   * - second level
     - 186 um, three loads, 120 ps slew at the far one
     - 36.2
     - 24.6
     - 111.2
   * - leaf
     - 25 um
     - 2.3
     - 17.6
     - 131.1
   * - clock gate ``u_statistics/u_ring_gate``
     - 27 um
     - 0.9
     - 17.1
     - 149.1
   * - four levels of the gate's own tree
     - up to 133 um, the last hop 105 um
     - 40.6
     - 91.2
     - 280.8

Cells took 188 ps of the 280.8 ps and wires 93 ps. The gate was reached after four
levels (132 ps), and its 2,128 registers, spread over 84 by 190 um, then needed a tree
of their own four levels deep. The earliest register (218.9 ps) passed eight ungated
levels with 44 ps of wire. Leaf slew was 31 ps on average at the 200 latest registers and
39 ps at the 200 earliest, well under the 50 ps aim, so the leaves did not hold the tree
back. The clock wires ran 2.1 mm on M2, 5.6 mm on M3, 8.6 mm on M4 and 6.5 mm on M5.

The tree builder's own estimate (240 to 255 ps) and the placement estimate put the
spread at 15 to 18 ps. The route made it 62 ps, with the largest single share on the
186 um net above.

Attempts
--------

Each attempt started from the same placed database. The estimates below count from the
port with the flow's driving cell in front of it, so a bare wire behind the pin costs
more in them than from an ideal pin (27 ps against 6.6 ps extracted for the first
attempt's 74 um).

.. list-table:: Registers at SS on the clock stage's estimates
   :header-rows: 1

   * - Tree
     - Extraction rules (ps)
     - Global routes (ps)
     - Routed
   * - before
     - 221.8 to 246.2
     - 229.3 to 309.2
     - before
   * - 1: gate copies, leaf slew 60 ps
     - 217.4 to 239.1
     - 221.4 to 243.9
     - yes
   * - 2: spine and regional taps by hand
     - 248.8 to 266.5
     -
     - no
   * - 3: as 1, root at the pin, upper nets at double width
     - 197.7 to 218.2
     - 204.6 to 230.7
     - yes

The first attempt lets the tree builder copy each clock gate beside its register
clusters (``-clone_clock_gates``), so that a gated register no longer waits for a
four-level tree above its gate and another below it. The leaf slew aim went from 50 to
60 ps, since the leaves sat well under it and sign-off's limit is 60 ps at the typical
corner, where slews run about a fifth lower than at SS. The builder made 89 copies of
the 22 gates. Other settings of the builder were tried on the same placement and
dropped. BUFx16f and BUFx24 in the buffer list made the tree slower (to 272 ps), and a
looser slew without copies added a level (252 ps). ``-apply_ndr full`` gained 6 ps on
the placement estimate and lost 19 ps on the global routes, and
``-distance_between_buffers 120`` left the estimate as it was.

The second attempt built the upper tree by hand, as the top does: a root at the pin, a
spine of buffers up the pin's column at 95 and 190 um, a driver for each column and
pair of bands, and a tap at the centre of each of 15 regions of 72 by 36 um, with the
tree builder below the taps only. Each clock gate got a copy for each region it clocks
(41 copies), hung beside the region's tap so that the gate takes the tap's level. The
estimate read each hand-placed stage at 37 to 64 ps, since the spine's nets run 95 um
with three loads and the drivers' nets span a region's width, and the builder added its
own root behind each tap. Unpadded, the regions came 150 to 255 ps after the port, and
padding the early ones to the latest took 415 delay buffers and ended at 248.8 to
266.5 ps. It was not routed.

The third attempt keeps the first and adds two changes. The builder had placed the root
at the sinks' centre, 74 um up a bare wire from the pin, which the top's trunk drives.
The root was moved to the pin. The 92 nets that run between tree buffers got a rule of
twice the width and spacing on M4 and M5 and were held to those layers, since the
routed upper nets carried most of the wire delay.

Extracted results
-----------------

.. list-table:: Partition alone, from the ``clk`` pin, extracted
   :header-rows: 1

   * - Tree
     - Corner
     - Registers, earliest to latest (ps)
     - Mean (ps)
     - SRAMs (ps)
     - Insertion (ps)
     - Skew (ps)
   * - before
     - SS
     - 218.9 to 280.8
     - 243.8
     - 223.4 to 276.2
     - 280.8
     - 61.9
   * - before
     - FF
     - 148.8 to 206.0
     - 171.2
     - 154.0 to 198.9
     - 206.0
     - 57.2
   * - 1
     - SS
     - 193.5 to 219.4
     - 204.5
     - 202.6 to 222.6
     - 222.6
     - 29.1
   * - 1
     - FF
     - 130.3 to 155.7
     - 139.8
     - 139.5 to 158.1
     - 158.1
     - 27.8
   * - 3
     - SS
     - 224.3 to 262.5
     - 237.3
     - 233.4 to 258.4
     - 262.5
     - 38.2
   * - 3
     - FF
     - 159.4 to 192.6
     - 170.6
     - 169.2 to 188.6
     - 192.6
     - 33.2

The first attempt took 58 ps off the insertion delay at SS and halved the skew. A
rebuild of its clock stage and route at three threads gave the same figures, and the
clock tree check (``flow/check/clock_tree.tcl``, partition alone) read them as 222.6 ps
of insertion and 29.1 ps of skew at SS, 158.1 and 27.8 ps at FF. Its
latest register (``u_statistics/block_sums[735]``, 219.4 ps) passes six buffers and
the original ``u_handoff_gate``, with 161 ps in cells and 59 ps in wires. The latest
ungated register is clocked 0.1 ps earlier through nine buffers, so the far corner of
the ungated tree now sets the figure, and the SRAMs come 3 ps after it (``g_sram[7]``,
222.6 ps). Against the 200 ps share this is 22.6 ps over at SS.

The third attempt came out 40 ps later than the first, for two causes seen in the
routed database. With the root at the pin, its output net ran 162 um to three loads and
reached them with 126 to 138 ps of slew and 38 to 42 ps of wire delay, where the first
attempt's root net ran 89 um with 28 to 32 ps of slew, and the bare wire ahead of it
cost 6.6 ps from an ideal pin. The wide rule was not used. The router laid 64 of the 67
segments of the root net and all 121 of the largest gated net at the default width
(``TAPER`` in the DEF). A 48 nm wire with 48 nm of spacing takes two of the 48 nm
tracks of M4 and M5, which is the likely reason. Those of the nets that the builder had
given its own rule of double spacing lost it as well. The placement estimate favoured
the root at the pin because the flow's driving cell (``BUFx4``) drives the bare wire
there, while the check drives the pin ideally. In the flat block the top's trunk buffer
drives that wire, which neither figure shows.

.. list-table:: Sign-off (``signoff run signoff/niamey_chan.toml --only slack,electrical,clocks``)
   :header-rows: 1

   * - Figure
     - Before
     - Attempt 1
   * - setup, ``func`` at SS / TT / FF (ps)
     - +13.4 / +133.0 / +163.3
     - +8.2 / +158.5 / +186.2
   * - hold, ``func`` at SS / TT / FF (ps)
     - +31.6 / +22.4 / +11.7
     - +32.4 / +22.9 / +12.0
   * - setup, ``scan_shift`` at SS / TT / FF (ns)
     - +4.542 / +4.687 / +4.754
     - +4.592 / +4.696 / +4.751
   * - hold, ``scan_shift`` at SS / TT / FF (ps)
     - +31.6 / +22.4 / +11.7
     - +32.4 / +22.9 / +12.0
   * - mean clock arrival at SS, with derates (ps)
     - 254.9
     - 228.9
   * - clock skew (ps)
     - 63.8
     - 30.9
   * - port skew at SS (ps, limit 47.1)
     - 33.3
     - 12.6
   * - clock slew at TT (ps, limit 60)
     - 40.7
     - 45.8
   * - slack, electrical and clocks
     - pass
     - pass
   * - cells, hold buffers
     - 70,959, 10,357
     - 67,265, 6,734
   * - cell area (um2)
     - 10,748.6
     - 10,453.9
   * - router markers
     - 0
     - 0

The worst setup path of the first attempt runs inside ``u_statistics`` from
``term_pp[2][0]`` to ``total_q2[24]`` (+8.2 ps), and the worst hold path at FF is again a
scan input in the statistics pass (+12.0 ps). The 89 gate copies were checked by the
sign-off command's equivalence check, which passed on the routed netlist (``--only
equiv``, 44 s). The hold buffers were counted by name in the routed database. The
repair on the global routes inserted 4,402 of them, where the partition before took
7,954 there. The sign-off figures before are those of run 008's build, signed off
the same way. The third attempt's route reported setup at +1.7 ps at SS and hold at
+15.1 ps at FF in the flow's own extracted session. The global routes' overflow was not
recorded as a figure for either route, and both detailed routes ended without a
marker.

Open
----

The partition's tree still misses its 200 ps share by 22.6 ps at SS, so the block's
insertion delay stays open until the top's trunk and this share are settled together.
The flat block's clock tree check was not rerun on these views, and the top's balance
delays, which count from the partitions' views, have not been rebuilt. Neither the
hand-built tree of the second attempt nor a double-width rule that keeps to the tracks
(three tracks for a wire on M4 and M5) was routed. Sign-off was not run on the third
attempt, whose extracted insertion was worse than the first's.
