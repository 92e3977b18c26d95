Floorplan and clocking
======================

The block is two rows of four channel partitions on either side of an always-on spine.
The north row (``u_chan0`` to ``u_chan3``) is placed R0 and the south row (``u_chan4``
to ``u_chan7``) MX, so that the inner edge of every partition faces the spine. The spine
holds the top's logic, the clock trunk and the buses between the partitions, and a west
column holds the ports of the transmit reference, the register file, the power control,
the reset and scan. Every size below is derived by the flow's scripts
(``flow/niamey_chan/floorplan.tcl`` and ``flow/niamey/floorplan.tcl``) from the netlist
they are given, so the figures change with the RTL. The figures quoted are those of the
RTL at the time of writing, synthesized with ``LANES`` = 2.

Partition outline
-----------------

The outline is sized from the cell area of the synthesized netlist after every
rising-edge flip-flop has been swapped for its scan twin, with allowances for the clock
tree and the taps, at 52% utilisation of the core by cells, taps and SRAMs together. The
point below the specification's 53% is left for what placement, the clock tree and repair
add: the routed partition of run 011 came to 53.0% on this outline, with 771 hold cells.

==========================================  ==============
Item                                        Area (um²)
==========================================  ==============
Cells, 13,443 scan flops included           9,297.4
Clock tree: a BUFx8 for 20 of 13,474 sinks  117.9
Taps: two a row and one every 25 um         215.8
SRAMs: eight 256x128 and one 256x64         11,938.1
Total                                       21,569.2
Core at 52%                                 41,479
==========================================  ==============

The core is twice as tall as it is wide, rounded to 0.432 um (eight sites and nine M5
tracks) across and 0.54 um (two rows) up, which gives a core of 143.856 x 288.360 um.
The outline stands 0.432 um outside the core at the sides and 0.54 um at the top and
bottom, so that only the M6 straps reach the edge and become the supply pins: the
partition is 144.720 x 289.440 um (41,888 um², within the outline goal of 42,000 um²).

Partition placement
-------------------

Data flows from the outer edge to the inner edge. The cell stream enters at the outer
edge, the division unit sits beneath it, the two grid banks fill the middle, and the
statistics pass, the projection lanes and the regenerator lie along the inner edge, whose
pins carry everything but the cell stream.

The SRAMs have all their pins on the west long edge on M4 and are never turned. Each bank
is two columns of two SRAMs whose pin edges face each other across a channel that holds
the bank's write and read logic and room for hold buffers:

==========  ======  ===============  ===============================
Column      Bank    Orientation      Pins face
==========  ======  ===============  ===============================
West edge   0       MY               east, into bank 0's channel
Second      0       R0               west, into bank 0's channel
Third       1       MY               east, into bank 1's channel
East edge   1       R0               west, into bank 1's channel
==========  ======  ===============  ===============================

The outer columns are flush with the core and the middle two stand back to back, so that
no row piece between a macro and an edge is too short for taps. Each channel is
(142.560 − 4 x 16.720) / 2 = 37.84 um wide. The two SRAMs of a column stand 0.432 um
(nine M4 tracks) apart, so the columns are 168.432 um tall. Abutted, the wire to the upper
SRAM's first pin passed the lower one's edge under the M4 spacing (four router markers in
the first routed partition); routing below M5 is blocked in the gap, so no wire is led
between the two. Of the 117.3 um of height left, two thirds lie under the banks towards the inner edge, where the
statistics, lanes and regenerator need most of the area, and one third above them for the
input stage and the division unit. The regenerator's 256x64 table sits in the west corner
of the inner edge, MY, with its pins facing east into the regenerator. Rows are cut 2 um
around every SRAM, which is the keep-out, and taps stand every 25 um.

The grid has rails on M1 and M2, straps on M5 and M6 every 5.4 um (20 rows), vias from M4
to M5 on the SRAMs' supply stripes, and pins on M6. The partition's ``VDD`` is
``VDD_SNS`` at the top.

Partition port budgets
----------------------

Every partition port is registered inside the partition, and each faces either a top
register or, for the cell stream, a die pin. The top places the register of every
partition signal within about 150 um of the partition's inner edge, and passes the cell
stream from the die pin at the outer edge through the 8 um strip. Each side of the
boundary is therefore given half the period, counted from the mean clock arrival at the
registers:

===================================  =========  =========  =================================
Ports                                Outside    Inside     Outside path
===================================  =========  =========  =================================
Cell stream in, ``cell_tready`` out  470 ps     441 ps     die budget 376 ps, strip buffer
                                                           and clamp, at most 94 ps
Join, statistics, coefficients,      470 ps     441 ps     top register clock-to-output and
regenerator, control, scan                                 150 um of buffered wire, or wire,
                                                           clamp and the top register's setup
===================================  =========  =========  =================================

The inside figure is the period less the outside budget and the 30 ps setup
uncertainty. A partition input path is a pin and a wire to its first register, and an
output path a clock-to-output and a wire to the pin, so the 441 ps leaves the partition
most of its time for the wire. All minimum delays are 0. The timing views are written
from ``flow/sdc/niamey_chan_view.sdc``, which is the functional constraint set without
the driving cell, one corner in each session.

Top die
-------

The die follows from the partition outline:

=======================================================  ===========
Across (west to east)                                    um
=======================================================  ===========
West column                                              49.920
Four partitions                                          4 x 143.424
Three channels                                           3 x 11.904
East channel for the residual pins                       12.000
Die width                                                671.328
=======================================================  ===========

=======================================================  ===========
Up (south to north)                                      um
=======================================================  ===========
South always-on strip                                    7.872
South row                                                286.740
Spine                                                    49.836
North row                                                286.740
North always-on strip                                    8.172
Die height                                               639.360
=======================================================  ===========

Partition origins lie on a 0.192 um grid, which keeps the partitions' M5 pins on the top's
M5 tracks and their M6 pins under the top's M7 tracks, so a channel is 11.904 um, within
the 12 um allowed. The die width is rounded up to 0.432 um and the height to 0.54 um.
Channels are placement blockages without taps, since their rows would be too short for a
tap, and carry routes only.

The power store's two 256x128 SRAMs are 84 um long, which the spine cannot hold upright.
They stand upright (R0) in the west column, one over the other about the spine's centre
line, 2 um west of the first partition column, with their pins facing west into the
column, where the store's logic sits beside the reference intake that feeds it. Turned in
the spine, as first planned, their pins could not be reached by the router: each pin is a
24 nm square on M4 at the long edge, inside the macro's own M4 blockage, so it can only be
entered along M4 from outside that edge. The two SRAMs stand 0.432 um apart, on their M4
tracks, with routing below M4 blocked between them.

Cell inputs and their ``tready`` leave on the north edge over partitions 0 to 3 and on
the south edge over partitions 4 to 7, each within its own partition's span. Residuals
leave on the east edge beside the spine. The transmit reference, the AXI4-Lite port and
``axil_phase``, the power control, ``rst_n`` and scan are on the west edge, and ``clk``
sits on the west edge 4 um above the southwest corner. The north and south pins are on M3,
clear of the M5 supply stripes and of their vias to the edge rows' rails, which shorted
ten pins on M5 in the first routed top.

Top placement
-------------

Placement and repair at the top are timed with the functional constraints and
``scan_en`` left free, so that the shift paths get hold repair. There the scan ports and
``scan_en`` keep only their hold checks. Their setup is timed at the shift clock in
``scan_shift``, and at the core clock the chain ends across the die missed by about half a
period, which stopped setup repair of every functional path.

Two kinds of cell are fenced next to their own partition. The script finds them from the
partition's pins and adds every gate that serves only cells already in the group, back to
the first register:

====================  ================================================  ====================================
Group                 Cells                                             Fence
====================  ================================================  ====================================
``input_path_<c>``    ``cell_tready_port[c]`` and the gate into it,     the always-on strip over partition
(5 cells)             the clamp of the partition's ``cell_tready``,     c, between the cell pins and the
                      the port's inverter and the gate that forwards a  partition's outer edge
                      transfer to ``cell_tvalid``
``clamps_<c>`` (89    the other 81 clamps, the four scan clamps, the    a band of 5.4 um (20 rows) in the
cells)                clamp register and the gates between them         spine along the partition's inner
                                                                        edge
====================  ================================================  ====================================

The strips reach the spine only across a partition, which has no rows and leaves M7 as the
only free layer from north to south, so the nets between them cannot be repeated. There are
about 26 after repair: ``join_open``, the core reset, the enable of each ``tready`` clamp and
the scan chain through each ``tready`` register. Every session of the top that reads its
wire values gives them M6 and M7, the layers that they must take over a partition, since
the average of all layers doubles their delay (a 290 um crossing behind a BUFx2 took 331 ps
at the average and 160 ps on M7).

Two such single-load nets, about 300 um each, read 393 and 406 ps of slew against 320 ps in
sign-off's extraction of run 017, while the flow's own extraction read the first at 249 ps:
both gave the net the same resistance and capacitance, but sign-off's lumps it into fewer
segments. The route stage therefore gives each signal net that crosses a partition the
trunk's wide rule (0.16 um on M6 and M7, 0.072 um spacing) before global routing, 17 nets in
runs 018 and 019. In run 019 the top's slew passes at every corner and in both modes.

The legalizer keeps a group's cells inside its fence and every other cell outside it. Repair
gives each new buffer the group of the cell that it serves, wherever the buffer stands, so
before legalizing every cell that stands outside its group's fence leaves the group and
every cell inside a fence joins that fence's group. Without this, legalizing pulled buffers
up to 241 um back across the spine.

The functional clamps are kept as written (``dont_touch``), because repair otherwise rebuilds
a clamp into the logic behind it, such as an AND3 that merges a ``tready`` clamp with the
register's gate, and the new cell leaves the clamp's group. The scan clamps stay free, since
repair leaves the net from a kept cell to a port unbuffered. Every output is held to the
cells' 320 ps slew limit, so that the ``scan_out`` wires from the clamps at the partitions to
the west edge get repeaters.

Top power grid
--------------

Bumps stand on a 50 um pitch, ``VDD`` over the spine and the west column, ``VDD_SNS``
over the partitions and ``VSS`` between them. The supply bumps stand at the centres of the
50 um grid and the ``VSS`` bumps at its corners, each only where its 16 um pad lies on the
die. M9 runs north to south. Every 50 um
column has a 1.6 um strap of each net, ``VSS`` at 4 um, ``VDD`` at 11.6 um and ``VDD_SNS``
at 19.2 um from the column's west edge, a second ``VDD`` strap at 25 um and a second ``VSS``
strap at 46 um. A strap of its own net thus passes under the pad of every bump, and two
under each ``VSS`` bump, 4 um to each side of its centre. The package has no bumps on the
die's west edge, so the ``VSS`` strap at 46 um in the west column carries that column's
ground current to the bumps on its east edge.

Outside the partitions the grid serves the top's own cells. They have rails on M1 and M2
and straps on M5 and M6 every 5.4 um. M7 carries all three nets, one strap of each every
12.5 um. M8 carries ``VDD`` and ``VSS`` bands, every 12.5 um over the spine and every 25 um
over the rows and the always-on strips, so that the west column's bumps reach its cells
beside the rows as well (without ``VDD`` on M8 there, the west column dropped 3.6% of
``VDD`` in run 010). One ``VDD_SNS`` band along the spine joins the partitions' grids into
one net. The east channel beside the rows holds the residual ports' buffers and has no bump.
It is fed from the spine's ``VDD`` bumps through straps of its own on M7 and on M9. The grid
builder adds one more M9 strap in two of the channels between partitions, ``VDD`` at
200.036 um in the first and ``VSS`` at 515.316 um in the third (run 025).

Each partition has a grid of its own in the top, which carries ``VDD_SNS`` and ``VSS``
alone, since no top cell stands over a partition:

=============  ================  ========  =======================  ==============================
Layer          Nets              Width     Pitch of each net        Place
=============  ================  ========  =======================  ==============================
M7             ``VDD_SNS``,      0.544 um  2.5 um, the two nets     one strap of each 0.4 um from
               ``VSS``                     0.8 um apart             the partition's centre line
M8             ``VDD_SNS``,      1.6 um    5.4 um, the partition's  beside that net's pins, 0.2 um
               ``VSS``                     pin pitch                clear of them
=============  ================  ========  =======================  ==============================

=============  ===============================================  ===================
Vias           Array                                            Resistance
=============  ===============================================  ===================
M6 to M7       3 x 2 cuts at a cut pitch of 0.34 x 0.08 um      1.37 ohm a crossing
M7 to M8       7 x 21 cuts                                      0.06 ohm
M8 to M9       14 x 14 cuts at a cut pitch of 0.114 um          0.03 ohm
=============  ===============================================  ===================

The partition's supply pins are 53 M6 straps of each net, 0.288 um wide and 142.6 um long,
in pairs every 5.4 um. A partition draws 70.45 mW, which is 100.6 mA on ``VDD_SNS`` and back
on ``VSS``. Sign-off's static analysis feeds a block's current into each pin at the pin's
middle, so every partition's current enters the top's grid on its north-south centre line,
1.9 mA at each pin or 0.35 mA a micron of height. The grid over a partition is sized for
that path, with the sheet resistances that sign-off uses: 0.38 ohm a square on M6, 0.401 on
M7 to M9, and 8.2 ohm a cut on V6 and V7 and 6.3 on V8. The worst column is the east one
(``u_chan3`` and ``u_chan7``), whose centre line lies 18.4 um and 31.6 um from the nearest
``VDD_SNS`` straps on M9 and 24.0 um and 26.0 um from the nearest ``VSS`` straps.

=============================  ================================================  ===========
Path                           Derivation                                        Drop
=============================  ================================================  ===========
Along the pin into M7          0.4 um of pin (1.32 ohm/um) and the vias to the   2.1 mV
                               nearest strap, with the straps 2.1 um and 2.9 um
                               away in parallel, about 1.1 ohm at 1.9 mA
Up to M8                       the bands lie beside the pins, so the current     under 0.1 mV
                               rises within 0.4 um of M7
Across to the M9 straps        M8 at 1.35 ohm a square across and the pins at    4.6 mV
                               7.1 in parallel, 1.13 ohm a square, fed from      (``VSS``
                               both sides over 18.4 x 31.6 / 50 = 11.6 um,       5.0 mV)
                               0.35 mA/um x 1.13 ohm x 11.6 um
North and south to the bumps   M7 carries it at 1.84 ohm a square beside M9,     under 1 mV
                               with bump rows 50 um apart
Total                                                                            about 7.7 mV
=============================  ================================================  ===========

That is 1.1% of 0.7 V at the measured peak, against the top's share of 1.6%. On the routed
top of run 013 sign-off read 1.03% on ``VDD_SNS`` (7.24 mV at ``u_chan7``), 1.24% on
``VSS`` and 1.15% on ``VDD``, both of these at the west end of the spine. The grid that
this replaced had one M7 strap of each net every 12.5 um and one M8 band of each every
25 um over the partitions. The same derivation gives it 13.6 mV across (3.34 ohm a square),
7.5 mV along the M7 strap next to the centre line, which took 37% of the partition's
current between bands 25 um apart, and 5.9 mV along the pin to that strap, 27 mV in all,
where sign-off read 25.1 mV (3.58%).

The straps over a partition take 1.34 um of every 2.5 um of M7, which leaves about 16 of
its 0.064 um tracks in each gap, about 900 over each partition. The nets between the
always-on strips and the spine, 33 over all eight partitions, cross on M7.

Sign-off feeds each supply at its bumps, not over whole straps. Each bump is fed at five
points along each strap of its net under its pad, over the 16 um of its
pad. ``flow/lib/bump_sources.py`` writes these points into ``signoff/niamey.toml`` from the
floorplan. With one point for every second bump the spine had only 12 ``VDD`` feeds and
dropped 96% (run 010).

Clock trunk and latency
-----------------------

``clk`` enters at the southwest corner. The trunk runs north up the west column to the
spine's centre line, east along it to a central tap at the middle of the die, and from
there in balanced branches to the eight partition clock pins, which stand 60.8 um from
each partition's west edge on its inner edge, and to the top's register groups. Only
always-on buffers in the west column and the spine are used, and the trunk is routed on
M6 and M7 at 0.16 um.

==============================================  =========  ==========
Stretch                                         Length     Budget
==============================================  =========  ==========
Pin to the spine's centre line (west column)    340 um
Centre line to the central tap                  319 um
Tap to the farthest partition clock pin         258 um
Trunk, pin to partition clock pin               about 920  360 ps
Inside a partition, pin to its latest register             200 ps
Insertion delay, budget                                    560 ps
Insertion delay, limit                                     595 ps
Skew across all registers, limit                           100 ps
==============================================  =========  ==========

Both shares are held at SS on the routed top with extracted wires: the trunk to the
latest partition clock pin, and the partition from its pin to its latest register. They
add to 560 ps, and the whole insertion, as the flat clock check measures it, must stay at
or below 575 ps, which keeps 20 ps of the specification's 595 ps in hand. The clock pin
is at the corner and the farthest partition clock pin is about 890 um from it by the
shortest Manhattan path, so only the trunk's delay per micron and the partition's own
tree can be changed.

The trunk has four BUFx16f buffers, the first beside the pin and the others evenly
spaced over the 658 um to the tap, about 220 um apart. The tap feeds a branch buffer
between each pair of partition columns, and each branch a column buffer on the centre line
that drives the north and the south partition's clock pins. These nets and the feeds of
the strip roots carry the ``clock_trunk`` rule, 0.16 um wide with 0.072 um spacing on M6
and M7. The layers' width tables allow only 0.032, 0.16, 0.288, 0.416 and 0.544 um there,
so a rule of twice the default width was routed at the default width and spacing, all of
it written as taper. The extracted wire of run 014, per micron:

================================  ============  ==============  =================
Trunk wire                        Resistance    Capacitance     Of it, coupling
================================  ============  ==============  =================
Default width, west column (M7)   13.6 ohm      0.096 fF        none
Default width, spine (M6)         13.6 ohm      0.154 fF        0.051 fF
0.16 um, west column (M7)         3.5 ohm       0.20 fF         0.008 fF
0.16 um, spine (M6)               4.8 ohm       0.23 fF         0.039 fF
================================  ============  ==============  =================

The wide wire has about half the resistance-capacitance product, so a buffer's own delay
(20 to 42 ps) is the larger share of a stage and fewer, longer stages are faster. Four
buffers reached the partition clock pins 10 to 20 ps sooner than five 165 um apart.
Inverters, which must come in an even count to keep the clock's polarity, were slower
than BUFx16f at every spacing tried.

The top's registers are grouped by the nearest partition column into three kinds of root,
each beside its column buffer and fed from the same branch:

===================  ========================================================================
Root                 Loads
===================  ========================================================================
``registers_<c>``    the column's plain registers
``gates_<c>``        the column's clock gates, so that a gate is clocked ahead of plain
                     registers by its own delay and the tree below it
``north_<c>``,       the registers of the always-on strip beyond the partition; the feed
``south_<c>``        crosses the partition on M6 and M7 from a buffer of its own beside the
                     column buffer, so that it loads neither the branch nor the partition pins
``axil``             the ``clk_axil`` divider's gate
===================  ========================================================================

The tree builder builds each root's tree and each gate's tree, but it does not balance a
gated branch against a free one. A gate whose registers are reached sooner after its own
clock pin than those of the slowest gate gets delay buffers ahead of its clock pin. Each
root then gets delay buffers ahead of it until its registers' mean arrival is within half
a buffer of the partitions' mean (a partition's clock pin plus the mean insertion of its
timing view), and its earliest register is within the skew limit, less 20 ps, of the
partitions' latest register. The mean is the reference of the cell stream's budgets on
both sides of the partition edge. Run 014 padded the top to the partitions' latest less
half the skew limit, which set the top's reference ahead of the partitions', and sign-off
read the cell inputs' hold 14 ps short at FF on such a top (run 016). The padding cannot
be left out, because without it the clock stage reaches the top's plain groups 170
to 210 ps before the partitions' latest register. The power store's SRAMs are hung on the
register tree once the roots are padded, on the leaf nearest in arrival to the top's
mean. Before the gates had roots of their own and the strips had separate roots, the
top's register arrivals at SS spread 237 ps (517 to 754 ps, estimated); one strip
register on a column root held that whole column's tree 100 ps late.

The clock stage balances by the placement estimate. Along the trunk to the tap's input it
is within 13 ps of the extraction, but it reads the tap's two legs and the branch buffers
about 45 ps faster than the extraction, which finds 50 to 70 um of default-width wire
near the pins of the tap's net and 14 fF of coupling to the spine's signals. The trunk is
therefore judged on the extracted top. The flat block of run 014 is clocked at SS as
follows:

=====================================  ===================
Clock pins                             Arrival at SS
=====================================  ===================
Partition clock pins                   301.6 to 307.3 ps
Top's registers, earliest to latest    501.8 to 579.8 ps
Top's registers, mean                  532.0 ps
Partitions' registers                  525.0 to 592.7 ps
SRAMs                                  529.5 to 588.1 ps
Insertion delay                        592.7 ps
Skew                                   90.9 ps
=====================================  ===================

At FF the insertion is 432.4 ps and the skew 95.0 ps. The trunk meets its 360 ps with
53 ps in hand, and skew is within its limit at both corners. The insertion is within the
595 ps limit but 17.7 ps over the 575 ps budget, because the partition's own tree still
takes about 285 ps to its latest register against its share of 200 ps.

Since run 017 the strips' registers are padded to stand 40 ps ahead of the partitions'
mean: their feed, a long wide wire across a partition, scales less between corners than
the other groups' delay buffers, and sign-off read them 32 to 44 ps after the register mean
when they were padded level (run 016), against a port skew limit of 47 ps. Run 017's
extraction showed the rest of the flat skew's causes. A VDD and VSS pair of the top's M6
grid stood on the centre line, the routed tap net left M6 at about fifteen places, and the
east branch reached its partitions 25 ps after the west. Below the divider's gate, the
tree builder clocked the register file's 28 byte gates with the free clk_axil registers,
so the gated registers came a gate and a tree later and clk_axil spread 69 ps. The clock
stage now moves the centre line to the middle of the band between the M6 supply shapes
nearest it, gives the byte gates and the free clk_axil registers roots of their own, and
pads the free root to the gated registers' mean. On the trial build of run 018 the flat
skew read 65.3 ps at SS and 66.4 ps at FF. The route stage gives the signal nets that cross
a partition the trunk's wide rule too (run 018), and with it the flat skew reads 77.0 ps at
SS and 80.0 ps at FF in run 019, the ``make signoff`` of commit ``c13ff9f``, with an
insertion of 553.3 and 396.5 ps. On the routes, the registers under the solver's clock
gates come after the partitions' latest, which the skew stage mends with faster twins of
their gates and gate delay buffers (section *Top routing and ECO*); in run 029 the flat
skew reads 83.5 ps at SS and 73.1 ps at FF, with an insertion of 525.0 and 371.8 ps.

In the partition, each SRAM's clock buffer is moved under the nearest M5 strap pair over a
row, since at the SRAM's pin it stood at a row end past the last strap, where its current
ran along the M1 and M2 rails alone (*Niamey-SIC power*, section *Static drop*). The pairs'
centres are read from the grid in the database, midway between each VSS strap and the VDD
strap beside it, so they follow any change of the straps' width, spacing or pitch.

Scan chains
-----------

Every rising-edge flip-flop is mapped to a ``DFFHQN`` cell in synthesis and swapped for
the ``SDFH`` cell of its size and flavour after the floorplan, under the same name, with
``SE`` on ``scan_en``. The reset synchroniser, the two input synchronisers and every
register of the power sequencer stay plain. After a first global placement the scan
flops are sorted by their position along the scan pins' edge and cut into four strips of
equal count. Each chain runs away from the edge in the first half of its strip and back
in the second, so both its ends lie near the scan pins. Each half is cut into bands of
20 um along the chain, and within a band the flops of one clock net (the clock port's net
or the output of one clock gate) follow each other. A link between flops behind different
gates shares only the tree above the gates, so its hold check reads their skew, with the
early and late derates over nearly the whole tree. Stitched by place alone, such links
took most of the partition's hold buffers. ``SDFH`` has only ``QN``, so each chain
inverts between stages. The partition's four chains start on ``scan_in[0..3]`` on the
inner edge; the top's own four chains start on ``scan_in[32..35]`` at the west edge. No
chain crosses from a partition into the top, so none crosses rails.

==========  ========  ==================================
Level       Chains    Flops a chain
==========  ========  ==================================
Partition   4         3,360 or 3,361
Top         4         3,767 or 3,768
==========  ========  ==================================

The chain order as stitched is written to ``scan_chains.tsv`` beside the placed database.

Checks of the floorplan
-----------------------

``flow/check/check_floorplan.tcl`` reads a placed level's DEF and fails, with a line for
each fault, unless:

* the flow's top signal layer is the locked limits' (M5 in the partition, M7 at the top),
  no signal pin lies above it, and the partition's supply pins are on M6;
* every instance is placed;
* every pin is on its side, and each cell input lies within its own partition's span;
* every SRAM keeps an allowed orientation and has at least 10 um of room in front of its
  pins, every partition is placed R0 in the north row and MX in the south, and no cell
  lies within 2 um of a macro;
* the partition's utilisation is within 3 points of 53%;
* every scan flop is in one of the level's chains from its ``scan_in`` to its
  ``scan_out``, through any buffers that repair added, the chains differ by at most one
  flop, and no plain flip-flop is left outside them but the excluded ones.

A DEF of the partition with ``cell_tdata[0]`` moved to the inner edge fails it
(``FAIL pin cell_tdata[0] on the south edge, expected north``).

``flow/check/check_constraints.tcl`` holds each mode's constraints on the globally placed
netlist of either level, and ``make chan`` and ``make top`` run it. It fails on every
finding of ``check_setup`` but two kinds, which sign-off accepts:

* an asynchronous input or output (``rst_n``, ``sns_iso_en``, ``sns_pgood``,
  ``sns_iso_ack``) that has no port delay, whose late paths are all bounded by
  ``set_max_delay`` and whose hold stays unchecked when the check gives the port a probe
  delay, together with the synchroniser inputs reached from such inputs alone;
* in a mode that holds ``scan_en`` at 0, a scan input (a flop's ``SI`` or a partition's
  ``scan_in`` pin) reached from ``scan_in`` ports alone, whose paths the mode cuts.

Both modes pass at both levels. The top's functional constraints fail it without the case
analysis on ``scan_en`` (15,055 gaps), without the hold cut of the asynchronous inputs
(5 gaps) and without the output delay of ``axil_phase`` (2 gaps).

Timing at placement
-------------------

Both levels are timed at SS with scan flops, 5% derates on cells and nets, 10% on the
SRAMs, 30 ps of setup uncertainty, placement parasitics and ideal clocks, after
placement, repair and detailed placement at 941 ps. Figures that rest on the SRAMs'
typical-only models, and the top's, which rests on the partition's timing view from its
placed database, are estimates. The partition's figure is that of the clean build before
these changes to the top.

==========  ==========  ============  =======================
Level       WNS         TNS           Failing endpoints
==========  ==========  ============  =======================
Partition   +15.0 ps    0             0
Top         +12.6 ps    0             0
==========  ==========  ============  =======================

The top reached this in three steps, each judged on the worst paths of a full placement:

==================================  ========  ========  =======  ====================================
Top                                 WNS (ps)  TNS (ps)  Failing  Worst path
==================================  ========  ========  =======  ====================================
Clean build of the earlier flow     −468.3    −19,872   573      ``cell_tready_port[4]`` to
                                                                 ``cell_in4_tready``
Scan ports timed for hold only in   −147.3    −16,498   494      solver multiplier,
placement                                                        ``high_part_n[26]`` of
                                                                 ``u_mac/g_half[1].u_im_re``
``scan_en`` as well                 −75.9     −6,990    232      solver scaler,
                                                                 ``u_scale/u_re/part_n[0][25]``
Fences, crossing nets on M6 and     +12.6     0         0        solver multiplier,
M7, AXI4-Lite outputs from                                       ``high_part_n[25]`` of
``clk_axil`` registers, output                                   ``u_mac/g_half[1].u_re_re``
slew limit
==================================  ========  ========  =======  ====================================

In the clean build each ``tready`` register lay in the spine, 300 um from its pin and from
the partition's ``cell_tvalid`` pin across the partition. ``cell_tready_port[4]``, an x1 scan
flop, drove 31.8 fF with a 504 ps slew, and the next wire across the partition took 424 ps
behind a BUFx2, so the port missed by 468 ps and the transfer into ``u_chan4`` by 462 ps.
Repair could not help, because no repeater can stand over a partition, and the 772 ps slews
at the clamps were these crossing wires too. Repair itself stopped after five seconds, on
``scan_en`` to ``scan_out[14]`` at −524 ps, which left 532 of the 573 failing endpoints in
the solver unrepaired. The AXI4-Lite readies and valids were gated by the core reset launched on
``clk``, which left 94 ps before the 847 ps ``clk_axil`` output budget (−49 ps). The gate stays,
so that they fall with ``rst_n``, and the path from the reset synchroniser to these ports, to
every ``tready`` and through each partition's ``cell_tvalid``, which the gated ``tready`` makes,
is false in the functional constraints, because the reset's release finds every register behind
the gates already cleared.

The remaining near paths are in the solver and are set by logic, not wire. The worst runs
from ``u_solver/u_mac/w_re_n[1][10]`` to ``u_solver/u_mac/g_half[1].u_re_re/high_part_n[25]``
through 26 gates of the multiplier's partial-product sum: 57 ps of clock to output, 727 ps
of logic, 43 ps in one buffer, 31 ps of wire over 12.7 um and 40 ps of setup, with 12.6 ps
left. The next 22 solver endpoints, all within 24 ps, have 668 to 773 ps of logic and at
most 83 ps of wire, so a fence for the solver would gain little and none is used.

With the placed partition's views, electrical misses remain at 18 pins. The ``closed``
output of every partition leaves its pin at 337 ps of slew into a single buffer beside it,
which only a stronger driver inside the partition mends. Two crossing nets reach 351 and
377 ps: repair stood their repeaters over a partition, and legalizing moved them out to
its edge (up to 149 um). A second repair after legalizing mended both but lost 109 ps on
the clamp enable of ``cell_tready_port[7]``, so the flow keeps one. With the views of the
routed partition the same flow places the top at +12.0 ps, with no failing endpoint and no
slew over the limit. Hold is not repaired before the clock tree (−6.9 ps).

Partition clock tree
--------------------

The partition's tree starts at its clock pin on the inner edge and is built on the
placed database by ``flow/niamey_chan/clock.tcl``. The whole partition is on
``VDD_SNS``, so the tree needs no always-on buffers: it is built of SLVT ``BUFx12f``
cells on M4 and M5, with a skew bound of 30 ps and a slew target of 50 ps at the
register clock pins. Clock wires are estimated with the resistance of M5 (19 ohm/um)
in place of the platform's clock-wire value of 51 ohm/um, which is far too high for a
tree routed on M5.

The tree builder would give the nine SRAMs a macro tree of their own and clock them far
from the registers that feed them. Their clock pins are therefore taken off the clock
net before the tree is built. Afterwards each SRAM gets its own ``BUFx12f``, fed from
the input net of a leaf buffer near its clock pin. Of the leaves within 20 um of the
nearest, the one whose registers are clocked nearest the mean arrival at SS is taken,
so every SRAM is clocked at the depth of the registers around it.

The 22 clock gates (``niamey_clock_gate``) of the statistics pass, the projection lanes
and the regenerator's coefficient registers hold 8,100 of the 13,443 registers behind
them, up to 2,129 behind one gate. The builder balances the gated branches against the
free ones. Once the tree stands, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival,
and setup is repaired at SS and hold at SS and FF together, with 10 ps of hold margin
because hold inside a block reads 4 to 6 ps worse in flat timing at the top.

Insertion delay is measured at every register clock pin as the mean of the early and
late arrival, on the routed and extracted database:

=================  ======  ============  ==========  ========  ==========
Pins               Corner  Earliest      Latest      Mean      Spread
=================  ======  ============  ==========  ========  ==========
13,443 registers   SS      211.2 ps      238.6 ps    222.1 ps  27.4 ps
13,443 registers   FF      141.8 ps      163.9 ps    149.7 ps  22.1 ps
9 SRAM clock pins  SS      219.9 ps      248.3 ps    228.8 ps  28.4 ps
22 clock gates     SS      109.6 ps      170.3 ps    156.9 ps  60.7 ps
=================  ======  ============  ==========  ========  ==========

With the 5% derates, the earliest early arrival at SS is 194.7 ps and the latest late
arrival 266.0 ps (an SRAM clock pin), so the skew that the timer reads is 71.3 ps. The
partition's tree misses its budget of 180 ps at SS by about 42 ps at the mean. The
gates are reached 110 to 170 ps after the pin and each drives its registers through
three more levels, and the free registers are delayed to match them. A root of
``BUFx24`` or ``BUFx16f``, other cluster sizes and spacings, and copies of the gates all
gave 228 to 311 ps at the tree builder. Ignoring the gates' insertion gave 214 ps at the
earliest but 195 ps of skew. The 180 ps need the large gates nearer the pin, for
example one gate for each cluster of registers. Until then the top's trunk has about 356 ps
of the 595 ps limit, not 380 ps.

Partition routing
-----------------

``flow/niamey_chan/route.tcl`` routes signals on M2 to M5 and the clock on M4 and M5.
M1 holds the cells' pins and the rails, and M6 carries only the grid, whose straps are
the supply pins. The global router keeps a reserve of 20% of M2 for pin access and 10%
of M3, and none on M4 and M5. Larger reserves (25% on every layer, or 50%, 30% and 20%)
left 22 to 167 tracks over capacity at the mouth of the second bank's channel under the
third SRAM column, and routing M1 as well did not help. The chosen reserves leave three
gcell edges one track over at the lower corner of that column, with free tracks beside
them, and the detailed router clears them.

The global routes read the long SRAM output wires slower than placement did, so setup
is repaired on them, and the detailed route starts only within a tenth of the period.
After the detailed route, setup, hold and slew are repaired on extracted wires, and
each round is routed again. Decap cells then fill the gaps and plain fillers the rest,
in every threshold flavour so that each gap takes its neighbours' implant. Decap
carries M1 inside, so the router's check runs again and plain fillers replace the decap
if it adds a marker. It added none. Every cell is then joined to ``VDD`` and ``VSS`` and
no supply pin is left unconnected.

==============================  ===========  ============  ==========  ===========
Stage                           Setup SS     TNS SS        Hold FF     Hold SS
==============================  ===========  ============  ==========  ===========
Placement, ideal clock          +15.0 ps     0             no figure   −6.8 ps
Tree built and repaired         +2.8 ps      0             +9.6 ps     +22.2 ps
Global route                    −249.6 ps    −9,285 ps     −8.5 ps     +15.4 ps
Global route, repaired          −89.3 ps     −7,106 ps     +9.3 ps     +23.2 ps
Detailed route                  −51.0 ps     −2,786 ps     +3.6 ps
Repaired on extracted wires     +0.2 ps      0             +10.4 ps    +22.0 ps
==============================  ===========  ============  ==========  ===========

The router's checker leaves four M4 spacing markers, one in each SRAM column where the
two SRAMs stand on top of each other: the wire to the upper SRAM's lowest pin
(``rd_out[0]``, 48 nm above its lower edge) lies within spacing of the lower SRAM's
obstruction. No route can clear them, since the pin itself is that close, so the two
SRAMs of a column must stand apart. ASAP7 has no antenna rules, and the antenna check
finds nothing to repair.

The final stage writes the database and DEF, the netlist without taps, fillers and
decap, the SPEF of each corner (ASAP7 has one set of extraction rules, so the three are
one extraction), and the GDS with the kit's cell layouts. The kit has no layout for the
SRAMs, which stay empty cells. The partition's pin shapes are copied from the pin
datatype (251) to the drawn one (0), which the DRC deck and the top's wires read. The
timing views are written from the routed database with its tree and extracted wires,
one corner in each session, so that the top balances to the partition's own clock
latency (244 to 264 ps from the clock pin at SS in the slow view).

The top's final stage writes the same files from the database that its hold ECO left, with
the partition's GDS in each of its eight places. Its timing report
(``build/flow/niamey/final_report.txt``) is made last, once every file is written, under the
flow's constraints with the clocks propagated and the extraction read back from its SPEF, so
reading them cannot change what the stage hands on. On run 019's database the report reads
setup +6.4 ps at SS, hold +6.6 ps at FF and hold +22.8 ps at SS.

Top routing and ECO
-------------------

``flow/niamey/route.tcl`` routes the top's signals on M2 to M7. A net that crosses a
partition has no room for a buffer over it, so it takes the trunk's wide rule. Setup and
hold are repaired on the global routes and again after the detailed route. Four stages
then work on the routed database, and each routes again only the nets that it touched.

``flow/niamey/skew.tcl`` balances the flat block's clock on the routes, on the router's own
extraction at SS, which the flat clock check reads too. The clock stage pads each clock gate
to the slowest gate's insertion at placement, and on the routes the registers of some solver
word gates come after the partitions' latest register. Every gate with a register later
than that takes the SLVT twins of itself and of the delay buffers that only it loads. A strip
root with a register more than 85 ps before the latest takes the RVT twins of its own delay
buffers. The twins keep footprints and pins, so no wire moves. The 15 ps left of the
specification's 100 ps cover the partitions' own registers, which the flat check reads
where this stage reads their views.

The ECO stages time on OpenROAD's extraction of the stage before them
(``flow/niamey/extract.tcl``), with the platform's rules and via resistance, as sign-off
extracts. The router's own extraction gives the trunk's 0.16 um wires on M6 and M7 about a
quarter of that resistance. It then reads the mean clock arrival at the top's registers, from
which the port budgets count, some 80 ps earlier at FF than sign-off, and chooses another
reference register. Each ECO session is alone at one corner and in one mode, as sign-off
times them, so that its port budgets count from sign-off's reference register.

``flow/niamey/eco.tcl`` times the functional mode at SS. Every cell of a path within 25 ps of
failing takes its SLVT twin, which has the same footprint and pins, in up to five rounds. A
port's own buffer on a path that still fails then takes the SLVT buffer, from ``BUFx4`` to
``BUFx12f``, that gives its paths the best slack. The cell inputs' paths end at the
partition's ``cell_tvalid``, ``cell_tdata`` and the rest through one gate at the partition's
pin and the partition's setup of about 161 ps in its view, so the port buffer is most of
what can change there. Sizing mends what is left.

``flow/niamey/eco_hold.tcl`` times hold at FF, first in ``func`` (stage ``eco_hold``), then in
``scan_shift`` on the next extraction (stage ``eco_shift``). An endpoint within 5 ps of failing
hold gets a ``BUFx2`` right ahead of its pin, and the search is repeated after each round,
up to four.

===============================================================  ==========  ==========
Run 029, top of release 1.4                                      Setup SS    Hold FF
===============================================================  ==========  ==========
Flow's final report, flow constraints, the router's extraction   +2.2 ps     +5.8 ps
Sign-off, ``func``                                               +25.4 ps    +5.4 ps
Sign-off, ``scan_shift``                                         +720.5 ps   +5.2 ps
===============================================================  ==========  ==========

The worst setup path at sign-off runs from ``u_solver/u_scale/head_root[9]`` to
``u_solver/u_scale/u_im/part_n[1][25]``, and the worst hold paths from
``u_solver/u_mac/result_im[37]`` to ``result_im[39]`` (``func``) and from ``txref_tdata[37]`` to its
first register (``scan_shift``).
