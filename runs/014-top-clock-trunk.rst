014: the top's clock trunk and the balance of its registers
===========================================================

The flat block's insertion delay at SS was 669.4 ps in run 010 against the
specification's 595 ps, and the budget in the floorplan chapter now gives the trunk
360 ps to the partition clock pins and the partition 200 ps to its latest register.
Each build below took the same placed top and the same routed partition and ran the top
from its clock stage to the final database (``make top-finish``, with the placed top and
the partition's GDS and views held, since a change to the flow's library would otherwise
rebuild both levels from their floorplans). Each was judged by the flat clock check at SS
and FF and by a per-stage trace of the extracted trunk. Times are at SS without derates
unless a line says otherwise.

The trunk as built
------------------

The baseline is the flow of commit ``ebc1712`` on this placement. Its trunk reached the
partition clock pins at 390.5 to 409.0 ps, and the flat check read::

  registers   122254        605.0      688.9     644.4       83.8
  srams           74        550.2      684.3     640.8      134.0
  clock tree niamey SS: insertion 688.9 ps (limit 595.0), skew 138.7 ps (limit 100.0) ... FAIL

The path to the latest pin (``u_chan5``) splits into cell and wire as follows:

=================  ===========  =========  ==========  ==============
Stage              Next stage   Cell (ps)  Wire (ps)   Slew in (ps)
=================  ===========  =========  ==========  ==============
Trunk 0, at pin    24 um        14.5       1.5         1
Trunk 1            158 um       17.7       16.6        11
Trunk 2            158 um       25.1       20.2        55
Trunk 3            159 um       27.6       33.6        67
Trunk 4            159 um       30.8       44.4        109
Tap                155 um       37.1       52.4        143
West branch        78 um        39.9       17.2        171
Column 1           25 um        27.7       2.3         72
Sum                             220.4      188.2
=================  ===========  =========  ==========  ==============

The wire was nearly half the delay, and it grew along the spine, where the stages drove
heavier wire with slower slews. The routed DEF showed why. Every M6 and M7 segment of the
trunk was written as ``TAPER``, that is at the default 32 nm width and spacing, and the
router said so::

  [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as
  taper, without the rule's spacing, since the cuts under them have to be as wide as the
  metal, or the layer's table of widths lacks theirs.

The rule asked for twice the default width (64 nm), which the width tables of M6 and M7
(0.032, 0.16, 0.288, 0.416 and 0.544 um) do not allow. The extraction read 13.6 ohm/um on
both layers, 0.096 fF/um in the west column and 0.154 fF/um in the spine, a third of it
coupling. The clock stage's estimate, which sees no coupling, read the tap 40 ps and the
partition pins about 100 ps earlier than the extraction, most of it on the spine. The
first buffer stood 24 um from the pin buffer, since the buffers were spread over each leg
of the path on its own.

Attempts
--------

1. The rule became 0.16 um wide with the wide-metal spacing of 0.072 um, and the buffers
   were spread evenly over the whole path from the pin to the tap, five of them 165 um
   apart. The router kept the rule on 4,169 um of the trunk's M6 and M7 wire and left
   165 um near pins at the default width. The extraction then read 3.5 ohm/um and
   0.20 fF/um in the west column and 4.8 ohm/um and 0.23 fF/um in the spine. The first
   detailed route left 6 router markers (1 in the later builds), which the flow's routing
   rounds after repair cleared; no build ended with a marker. A trial route of the wide
   rule alone had left 16, most of them ``Rect Only`` where a wide wire meets a tapered
   one.
2. The buffers were spaced again for the wide wire. At the clock stage, with the trunk
   alone built and estimated, the latest partition pin came at:

   =============================  ==========  ========  ===============
   Repeater                       Spacing     Count     Latest pin (ps)
   =============================  ==========  ========  ===============
   BUFx16f                        165 um      5         261.0
   BUFx16f                        219 um      4         247.8
   BUFx16f                        329 um      3         238.9
   BUFx24                         219 um      4         255.5
   BUFx12f                        219 um      4         251.5
   INVx13                         132 um      6         259.7
   INVx13                         94 um       8         270.5
   INVx13                         219 um      4         255.2
   CKINVDCx20                     132 um      6         265.3
   CKINVDCx20                     219 um      4         257.0
   =============================  ==========  ========  ===============

   Inverters must come in an even count and were slower than BUFx16f at each spacing.
   The estimate misses the default-width wire near the tap and the spine's coupling (see
   below), which weigh more on long stages, so 219 um was taken rather than 329 um.
3. The top's groups had been padded to the partitions' mean arrival. They are now padded
   to the partitions' latest register less half the skew limit, and until their earliest
   register is within the skew limit, less 20 ps, of that latest register. The power
   store's SRAMs are hung on the tree after the padding: before, one went on a leaf that
   feeds clock gates, ahead of the gates' delay buffers, and was clocked 53 ps before the
   block's earliest register. Without padding, the clock stage reaches the top's plain groups
   170 to 210 ps before the partitions' latest register, so the padding cannot go.

========================  ==============  ===============  ==============  ===========  ==========
Build                     Partition pins  Top's registers  Partitions'     Insertion    Skew
                          (ps)            min, mean, max   latest (ps)     SS, FF (ps)  SS, FF (ps)
========================  ==============  ===============  ==============  ===========  ==========
Baseline                  390.5 to 409.0  not traced       688.9           688.9,       138.7,
                                                                           525.7        110.7
1, wide rule, 5 buffers   310.7 to 320.1  509.9, 570.1,    605.6           605.6,       148.7,
                                          594.9                            435.7        119.6
2, 4 buffers              286.9 to 299.5  487.8, 546.0,    584.9           584.9,       151.3,
                                          577.2                            425.3        122.2
3, top's balance, SRAMs   301.6 to 307.3  501.8, 532.0,    592.7           592.7,       90.9,
                                          579.8                            432.4        95.0
========================  ==============  ===============  ==============  ===========  ==========

The skew of the first two builds comes from the early SRAM (456.9 and 433.6 ps); among
the registers alone it was 95.7 and 97.0 ps. In the third build the SRAMs are at 531.3 and
577.7 ps. Its trunk is the second build's, yet 8 to 15 ps slower: the router left 31 um of
the last trunk segment at the default width near the tap, against 13 um in the second
build, so the segment read 1,759 ohm against 1,315 ohm and the tap's input slew rose from
116 to 134 ps, which the tap and both branches then carry.

The path to the latest pin in the third build (``u_chan6``):

=================  ===========  =========  ==========  ==============
Stage              Next stage   Cell (ps)  Wire (ps)   Slew in (ps)
=================  ===========  =========  ==========  ==============
Trunk 0, at pin    219 um       20.5       11.7        1
Trunk 1            219 um       31.1       17.0        50
Trunk 2            217 um       31.4       40.9        69
Tap                142 um       41.8       34.8        134
East branch        64 um        40.0       11.0        128
Column 2           25 um        27.4       2.2         57
Sum                             192.2      117.6
=================  ===========  =========  ==========  ==============

The top's setup and hold after route, in the flow's own extracted session:

========================  ==============  ==============  ==============
Build                     Setup SS (ps)   Hold FF (ps)    Hold SS (ps)
========================  ==============  ==============  ==============
Baseline                  −37.5           +5.5            +24.2
1                         −3.5            +11.0           +23.2
2                         +1.4            +12.2           +24.8
3                         +0.4            +12.3           +27.1
========================  ==============  ==============  ==============

Sign-off of the baseline and of the third build (``signoff run signoff/niamey.toml --only
slack,clocks -j 2``), the third on the flow of commit ``d36d7b9``::

  baseline  FAIL  slack   39 of 42 items passed
              fail setup/func/SS: -0.011189 ns, cell_in2_tvalid to u_chan2/cell_tvalid
              fail hold/func/FF: -0.003705 ns, cell_in5_tvalid to u_chan5/cell_tvalid
              fail hold/scan_shift/FF: -0.003716 ns, cell_in5_tvalid to u_chan5/cell_tvalid
            PASS  clocks  13 of 13 items passed
  third     FAIL  slack   41 of 42 items passed
              fail hold/scan_shift/FF: -0.011891 ns, s_axil_arvalid to
                   u_regfile/u_read_gate/u_icg/ENA; 52 of 31722 endpoints miss, by 0.33 ns in all
            PASS  clocks  13 of 13 items passed
            figures: setup_slack_ns=0.012103 hold_slack_ns=-0.011891

Setup now passes with 12.1 ps and the functional hold passes. The shift-mode hold at FF
fails on the AXI4-Lite inputs into the register file. Their port budgets count from the
register nearest the top's mean arrival, and the ``clk_axil`` group, held up by its
early plain registers, now sits about 25 ps later than the top's other groups, which
moved earlier. The shift-mode hold ECO, whose session read every endpoint at more than
5 ps, added no buffer.

A fourth change tried to even out ``clk_axil`` itself: the register file's gates were
padded among themselves (21 buffers) and the leaves of its plain registers up to the gated
registers' mean (49 buffers). At the clock stage the group's mean rose from 481 to 517 ps,
later than the partitions' latest register less half the skew limit, with its earliest
still 66 ps below its mean, so it was stopped before routing and is not committed.

The estimate against the extraction
-----------------------------------

The clock stage balances by the placement estimate. On the first build, at the output of
each stage (late arrival at SS, the estimate with its derate):

=================  ==============  ===============
Stage              Estimate (ps)   Extracted (ps)
=================  ==============  ===============
Trunk 0            32.2            19.9
Trunk 1            68.1            55.6
Trunk 2            104.5           95.5
Trunk 3            140.7           138.7
Tap                185.1           206.8
West branch        229.4           274.9
Column 0           260.5           311.6
=================  ==============  ===============

Along the trunk the two agree within 13 ps. The tap's net and the branches are read
about 45 ps faster than extracted: the router leaves about 70 um of the tap's net at the
default width near its pins, and the spine's signals add 14 fF of coupling, neither of
which the estimate sees. Every decision above was therefore taken on the extracted top,
and the estimate only ranked repeaters on the trunk, where it holds.

What failed or was left
-----------------------

The first build stopped in the shift-mode hold ECO of the top, at
``eco_hold.tcl``, line 35 (``invalid command name ""``). Its list of endpoints within
5 ps of failing held the output port ``s_axil_arready``, which ``get_pins`` does not
find. The three builds ran with that stage skipping ports, a change left out of this
run's commits. On the third build's database the stage as committed finds no port among
its endpoints, adds no buffer and gives the same final DEF, byte for byte, so the
committed flow reproduces that build. The stage still fails whenever a port comes within
its margin.

The insertion is within the 595 ps limit but 17.7 ps over the 575 ps budget. The trunk
meets its 360 ps with 53 ps in hand, and the partition's own tree, still 285 ps to its
latest register against 200 ps, is the rest. The top's groups follow the partitions'
latest register, so a shorter partition tree lowers the insertion by about as much. In
this build the top's latest register (579.8 ps) is 13 ps ahead of the partitions'.

Within ``clk_axil`` the register file's plain registers on the divider gate's tree are
reached 55 to 80 ps before those behind the register file's own clock gates, which the
padding of the gates does not reach, since it covers only the gates on the tap's net.
They set the block's earliest register (501.8 ps) and leave 9 ps of the skew limit at SS
and 5 ps at FF. A root of their own for the 28 gates behind the divider's gate was tried
at the clock stage and doubled the estimated spread of ``clk_axil`` below its mean (from
51 to 101 ps), so it was dropped.

The partition was the routed partition that the shared build held when this run began
(280.8 ps to its latest register at SS), not one with a shorter tree.
