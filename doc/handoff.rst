Niamey-SIC hand-off
===================

The block is handed to chip integration at two levels. The channel partition ``niamey_chan`` is hardened once and
placed eight times, and the top ``niamey`` contains the partition's layout in each of its eight places, so the
top's GDS is complete. Each level comes with its abstract, timing views, netlist, parasitics, constraints by mode
and power intent.

``make handoff`` builds whatever is out of date in the flow, up to each level's GDS and views, and copies the
files of the partition into ``build/handoff/niamey_chan/`` and those of the top into ``build/handoff/niamey/``.
Every file is taken from what the flow built or from the committed power intent, except the constraints, which are
written for the hand-off from the committed constraints and the routed database. The copy stops with an error when
any file is missing, and a folder is copied again only when the content of one of its sources has changed. Each
folder ends with ``SHA256SUMS``, the checksums of its files. ``make handoff-chan`` and ``make handoff-top``
collect one folder each.

Files
-----

In the table, ``<level>`` is ``niamey_chan`` or ``niamey`` and ``<corner>`` is ``SS``, ``TT`` or ``FF``.

.. list-table:: Hand-off files of each level
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Source and make target
   * - ``<level>.gds``
     - layout with the pins copied to the drawn datatype, written without a time stamp, so that a layout rebuilt
       byte for byte gives the same file; the SRAMs are empty cells, because the kit has no layout for them
     - ``build/flow/<level>/final.gds``, ``chan-finish`` and ``top-finish``
   * - ``<level>.lef``
     - abstract with every occupied layer blocked, written at SS
     - ``build/flow/<level>/views/``, ``chan-views`` and ``top-views``
   * - ``<level>_<corner>.lib``
     - timing view of one corner
     - ``build/flow/<level>/views/``, ``chan-views`` and ``top-views``
   * - ``<level>.v``
     - routed netlist without taps, fill and decap cells; the top instantiates ``niamey_chan`` as a block
     - ``build/flow/<level>/final.v``, ``chan-finish`` and ``top-finish``
   * - ``<level>_<corner>.spef``
     - extracted parasitics of the routed layout
     - ``build/flow/<level>/final_<corner>.spef``, ``chan-finish`` and ``top-finish``
   * - ``<level>_func_<corner>.sdc``, ``<level>_scan_shift_<corner>.sdc``
     - constraints of the functional and the scan shift mode at one corner, with the port delays against
       ``clk`` and ``clk_axil`` as numbers
     - ``build/flow/<level>/handoff/``, written by ``flow/handoff_sdc.tcl`` from ``flow/sdc/<level>_<mode>.sdc``,
       ``final.v`` and ``final_<corner>.spef``
   * - ``<level>.upf``
     - power intent in IEEE 1801 (UPF 3.0)
     - ``flow/upf/``

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. The timing
views are written from the routed database with its clock tree and extracted parasitics, so the top can balance
its tree to the partition's own clock latency. Each corner is written in its own session, because with several
corners loaded the fast view would get the slow corner's clock-to-output. The views are written with the
functional constraints less the inputs' driving cell, which would otherwise add the slow library's buffer to
every arc of every corner (``flow/sdc/niamey_chan_view.sdc`` and ``flow/sdc/niamey_view.sdc``). The top's view
constraints also cut the clock arc of the reset synchroniser's last stage. Its release is a false path to the gated
readies and AXI4-Lite valids, which a Liberty model cannot hold, and left in it gave the five AXI4-Lite outputs an
early clock-to-output 106 to 134 ps later than flat timing at FF. The synchroniser's asynchronous clear still
reaches the ports, and the flat side of the check below reads the same constraints.

The top's flow and its sign-off read the partition's LEF, timing views and GDS. The top's own LEF and timing views
are written for chip integration, and ``make check-views`` holds them to the routed top, as the next section
describes.

Checks of the top's views
-------------------------

``make check-views`` reads the top's files from ``build/handoff/niamey/``, as ``make handoff`` delivers them. It
fails when an arc of a timing view differs from flat timing by more than the bound below, when a port has an arc on
one side only, or when a pin of the LEF differs from the GDS or the netlist.

Each corner's Liberty is read as a single cell wired to the netlist's ports and timed as an integrator's timer
reads it. The clock is at the ``clk`` pin, every input changes 0 ps after its rising edge, and no uncertainty is
set. The same arcs are timed flat on the routed top's netlist and the SPEF of that corner, with the routed partition
and its SPEF in each of the eight places, under the constraints that the views were written with and with the
clocks propagated. An input's setup is the period less its setup slack and its hold is its hold slack negated, each
for a rising and a falling input. An output's clock-to-output is its late and its early arrival, rising and
falling. Both sides are timed at two conditions:

* clock and data slews of 0 ps with 10 fF on every output, as the views were written and as the constraints load
  the outputs
* slews of 40 ps with 40 fF, which lies between the points of every table

The views follow two conventions, which the flat side keeps. The clock-to-output arcs are written without the
on-chip-variation derates, because a timer derates a cell's delay arcs itself, so they are compared with flat
timing without derates. Setup and hold are written with the derates, because no timer adds them to a cell's
checks, so they are compared with derates. ``rst_n``, ``sns_iso_en`` and ``sns_pgood`` are bounded by a path
delay of one period that Liberty cannot hold. The views give them a plain setup to their synchronisers, and the
flat side drops the path delay to time the same check. The integrator must keep that bound (*Niamey-SIC
integration*, section *Reset and power*).

A view and flat timing differ for two reasons:

* The timer interpolates linearly between the points of a view's tables, where the delay bends. Between two points
  a distance h apart the error is at most h²/8 times the curvature. The top's clock-to-output tables bend most
  below 23 fF, which gives about 1.4 ps at SS between 5.76 and 23.04 fF, and the setup and hold tables have their
  points at the slews compared. Ports whose paths stay in the top differ by at most 1.5 ps.
* The top's views were written with the partition as its own views. A path that enters or leaves a partition (the
  cell inputs, which go straight into a partition, and ``scan_out``, whose chains pass the partitions) takes one
  arc of the partition's view, read at the slews that the top gives the partition's pins. The view also takes the
  top's wire at a partition pin as a lumped load, where flat timing sees its resistance. The same boundary makes
  hold inside a partition read 4 to 6 ps worse in flat timing than in the partition alone, which is why the
  partition's clock stage repairs hold with 10 ps of margin (*Niamey-SIC floorplan and clocking*, section
  *Partition clock tree*).

The bound is the sum of the two, 2 ps for the top's tables and 6 ps for one partition boundary, so 8 ps at every
corner. Every port of the partition is registered inside it, so no port arc of the top crosses a partition boundary
twice. A larger difference means that a view no longer stands
for the layout.

.. list-table:: Worst difference of the top's views from flat timing, view less flat, run 019's hand-off (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Arcs compared
   * - SS
     - −6.0 (``cell_in3_tvalid``)
     - +2.4 (``cell_in7_tdata[21]``)
     - +5.7 (``scan_out[30]``)
     - +2.4 (``scan_out[29]``)
     - 5,914
   * - TT
     - −3.7 (``cell_in0_tdata[16]``)
     - +1.8 (``cell_in7_tdata[9]``)
     - +4.4 (``scan_out[12]``)
     - +1.7 (``scan_out[29]``)
     - 5,914
   * - FF
     - −4.0 (``cell_in3_tvalid``)
     - +1.4 (``cell_in7_tdata[21]``)
     - +3.5 (``scan_out[13]``)
     - +1.2 (``scan_out[11]``)
     - 5,914

Every worst difference is at a port whose path crosses a partition boundary. The views read the cell inputs' setup
up to 6.0 ps shorter than flat timing does, which is optimistic, and their hold and the clock-to-output of
``scan_out`` longer, which is pessimistic. Ports without an arc in the views have none in flat timing either:
``scan_in`` and ``scan_en``, which the functional constraints cut or hold, the inputs that no register reads, and
the constant ``bresp`` and ``rresp``.

The LEF is compared with the GDS through the kit's layer map. Every signal pin of the LEF must have, on its layer,
exactly the GDS pin shapes under the labels of its name, and every labelled or unlabelled GDS pin shape must belong
to a LEF pin. Supply pins have one label for each net and layer, so their shapes are compared layer by layer for all
three nets, with each label on a shape of its own net. The LEF's size must be the GDS outline, and the LEF's signal
pins must be the netlist's ports, with the same names and directions. On run 019's hand-off all 796 signal pins and
11,009 pin shapes on seven layers match the GDS, and the 796 ports match the netlist.

Constraints
-----------

The hand-off constraints are in ps and fF and stand alone. The committed constraints
(``flow/sdc/<level>_<mode>.sdc``) source ``/opt/signoff/sdc.tcl``, the sign-off command's helper, whose
``at_mean_arrival`` counts the port budgets from the register nearest the mean clock arrival of the design that
is being timed. ``flow/handoff_sdc.tcl`` writes them again without the helper, one file for each mode and corner,
in a session with that corner alone. It reads the level's final netlist with the extracted parasitics of the
corner and the committed constraints, and takes the early and late arrival of each clock at the register that the
helper chose. It runs in OpenROAD, whose helper chooses that register as sign-off does, because the layout tool's
helper chose another one near the mean, up to 4.9 ps away in the shift mode at FF.

Every port delay that counted from the reference register is written against its clock, with the latency added
to an input delay and subtracted from an output delay. The late latency goes with ``-max`` and the early one with
``-min``, as sign-off's timer reads a reference register. A delay against ``clk_axil`` also has the latency of
the divider's gate taken off, because the timer adds that latency to a generated clock itself. The latencies stand
as variables above the port delays (``clk_early``, ``clk_late``, ``clk_axil_early``, ``clk_axil_late`` and the
gate's ``clk_axil_gate_early`` and ``clk_axil_gate_late``), and the register latencies are the ones that
*Niamey-SIC interface*, section *Port timing*, requires of the neighbours. The first line of each file names its
generator.

The latencies belong to the layout that they were measured on, so the files are written again whenever the final
netlist or its parasitics change. The generator stops with an error when the netlist has no clock tree, since the
helper would then measure the clock at the port and hand the neighbours a latency of zero.

Power intent
------------

The block has two power domains on three supplies. ``VDD_SNS`` is switched off-chip by the radio unit's power
manager, so the block holds no power switch.

.. list-table:: Power domains of ``niamey``
   :header-rows: 1

   * - Domain
     - Supply set
     - Power
     - Ground
     - Extent
     - States
   * - ``PD_TOP``
     - ``SS_AON``
     - ``VDD``
     - ``VSS``
     - the top, less the partitions
     - ``ON``
   * - ``PD_SNS``
     - ``SS_SNS``
     - ``VDD_SNS``
     - ``VSS``
     - ``u_chan0`` to ``u_chan7``
     - ``ON``, ``OFF``

Both rails are at 0.7 V, so no level shifter is needed, and the UPF says so. The partitions keep no state across
an off period and have no retention. They are held in reset until the rail is back, as the power sequence in
*Niamey-SIC specification* describes.

Every partition output, ``scan_out`` included, passes a clamp in the always-on region. The clamps are instances
in the RTL, not cells to be inserted: each is a ``niamey_clamp``, which holds one ``AND2x2_ASAP7_75t_R`` of the
kit, at ``g_edge[c].g_clamp[b].u_clamp`` and ``g_edge[c].g_scan_clamp[b].u_clamp`` in ``niamey``. The UPF
describes each partition's bank as a strategy ``iso_chan<c>`` of ``set_isolation`` on the outputs of
``u_chan<c>``, located in the parent, supplied by ``SS_AON``, controlled by ``clamp_n[c]`` with the sense low and
clamping to 0. ``clamp_n[c]`` is low while the power sequencer holds the clamps closed, and ``scan_en`` forces it
high. An implementation tool must take these strategies as met by the existing cells and insert no isolation of
its own. The clamp cells carry no isolation attribute, so a tool that checks the strategies against cells must be
pointed at these instances. The UPF names RTL objects. In the netlists and the layout the clamps keep their names
(``g_edge[c].g_clamp[b].u_clamp/u_and``), but the net ``clamp_n[c]`` takes a name of the synthesis tool's own.

The partition's own UPF has one domain, ``PD_CHAN``, on the supply set ``SS_CHAN`` of its pins ``VDD`` and
``VSS``, with the states ``ON`` and ``OFF``. It is meant for use of the partition alone. The block's UPF does not
load it, because it describes the eight partitions as the single domain ``PD_SNS``.

No tool on this machine reads IEEE 1801 in full. OpenROAD's ``read_upf`` takes a subset (domains, isolation,
level shifters and power switches) and stops at ``upf_version`` and at the supply commands. The UPF files are
therefore checked for their names only. ``make check-upf`` finds every instance and port of the ``-elements``
lists and every ``-isolation_signal`` of ``flow/upf/niamey.upf`` in the RTL, with the bit inside the declared
range, and must find the four wrong names of ``tests/cases/upf/wrong_names.upf``. The syntax and meaning of the
commands themselves are not checked.

Release 1.0
-----------

The files of release 1.0 (tag ``v1.0``, commit ``4bcdb0c``) were built at that release's commits, before the top
held the turnaround register, and ``make handoff`` no longer builds them. They come from run 019, ``make signoff``
from a clean checkout of commit ``c13ff9f``, whose ``handoff`` step ran ``make handoff``. Both levels of that build
passed sign-off and ``signoff run --release``, and the release commit changes nothing that the build reads. Each
file below is in ``build/handoff/``, with the first 16 digits of its SHA-256 from the folder's ``SHA256SUMS``. Each
level's GDS is the one that its sign-off judged (the same SHA-256 as ``build/flow/<level>/final.gds``). The three
SPEF files of a level are one extraction, so they have one checksum.

.. list-table:: Hand-off files of release 1.0, run 019
   :header-rows: 1
   :widths: 40 16 22 22

   * - File
     - Bytes
     - SHA-256, first 16 digits
     - Make target
   * - ``niamey_chan/niamey_chan.gds``
     - 103,737,502
     - ``8f000178712651d1``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan.lef``
     - 51,907
     - ``ac9f90fa9ddf15ae``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan.upf``
     - 904
     - ``19d4ac957950d82a``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan.v``
     - 14,230,946
     - ``0b9c5e72a54e8833``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_FF.lib``
     - 798,030
     - ``c009445c54fd37a2``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_FF.spef``
     - 115,926,770
     - ``1280f380f55a6601``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_SS.lib``
     - 811,525
     - ``a15b423b19be2a78``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_SS.spef``
     - 115,926,770
     - ``1280f380f55a6601``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_TT.lib``
     - 808,938
     - ``6a3a6049bda3a769``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_TT.spef``
     - 115,926,770
     - ``1280f380f55a6601``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_func_FF.sdc``
     - 4,571
     - ``acc713926b78a12b``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_func_SS.sdc``
     - 4,571
     - ``d04967ed8f29a03a``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_func_TT.sdc``
     - 4,571
     - ``0f9ad6eed4f125c9``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_scan_shift_FF.sdc``
     - 2,655
     - ``6f773305403339a1``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_scan_shift_SS.sdc``
     - 2,626
     - ``72598356c70432ca``
     - ``make handoff-chan``
   * - ``niamey_chan/niamey_chan_scan_shift_TT.sdc``
     - 2,656
     - ``20669efdc8d775b5``
     - ``make handoff-chan``
   * - ``niamey/niamey.gds``
     - 254,654,148
     - ``c9d23318f8fa7892``
     - ``make handoff-top``
   * - ``niamey/niamey.lef``
     - 577,104
     - ``0df8760e875a6ffc``
     - ``make handoff-top``
   * - ``niamey/niamey.upf``
     - 5,772
     - ``99bf4dcd006a7c45``
     - ``make handoff-top``
   * - ``niamey/niamey.v``
     - 13,458,844
     - ``9ee7a7de220b9eb3``
     - ``make handoff-top``
   * - ``niamey/niamey_FF.lib``
     - 2,027,378
     - ``c72a1aafa866c221``
     - ``make handoff-top``
   * - ``niamey/niamey_FF.spef``
     - 114,796,462
     - ``e458efc9f8c7ea4e``
     - ``make handoff-top``
   * - ``niamey/niamey_SS.lib``
     - 2,043,357
     - ``e2d026c60d5ec474``
     - ``make handoff-top``
   * - ``niamey/niamey_SS.spef``
     - 114,796,462
     - ``e458efc9f8c7ea4e``
     - ``make handoff-top``
   * - ``niamey/niamey_TT.lib``
     - 2,025,413
     - ``74fc1bb6b81c551f``
     - ``make handoff-top``
   * - ``niamey/niamey_TT.spef``
     - 114,796,462
     - ``e458efc9f8c7ea4e``
     - ``make handoff-top``
   * - ``niamey/niamey_func_FF.sdc``
     - 5,879
     - ``d4d2a6d2fdbe77bf``
     - ``make handoff-top``
   * - ``niamey/niamey_func_SS.sdc``
     - 5,872
     - ``037427b37fb96874``
     - ``make handoff-top``
   * - ``niamey/niamey_func_TT.sdc``
     - 5,869
     - ``dbb52f39a98d82d8``
     - ``make handoff-top``
   * - ``niamey/niamey_scan_shift_FF.sdc``
     - 3,607
     - ``d82f9a48bc4f3fb7``
     - ``make handoff-top``
   * - ``niamey/niamey_scan_shift_SS.sdc``
     - 3,626
     - ``ddaf3009fac9c1db``
     - ``make handoff-top``
   * - ``niamey/niamey_scan_shift_TT.sdc``
     - 3,628
     - ``c5ec241badca7dd3``
     - ``make handoff-top``

Release 1.1
-----------

The files of release 1.1 (tag ``v1.1``, commit ``4da657f``) were built at that release's commits, with the
turnaround ECO applied to release 1.0's routed top, and ``make handoff`` no longer builds them. They come from run
022, ``make signoff`` from a clean checkout of commit ``82712b6``, whose ``handoff`` step put the top with the ECO
into ``build/handoff/niamey_turnaround/``. A run of the same command at ``37e3f94``, stopped by a restart of the
machine, had written the same files. The partition's folder was byte for byte release 1.0's (the same ``SHA256SUMS``
as run 019's), and so was release 1.0's top, which the same run rebuilt on its way to the ECO. The top with the ECO
is below, with the first 16 digits of each SHA-256. Against release 1.0's top, the GDS, netlist, SPEF, LEF and
Liberty change with the ECO's cells and wires, and the UPF and the constraints are the same apart from the clock
latencies written into the constraints. *Niamey-SIC integration*, section *Changes in release 1.1*, lists what
changed at the ports and registers, and the timing, power and drop before and after.

.. list-table:: Hand-off files of the top in release 1.1, run 022
   :header-rows: 1
   :widths: 46 16 22

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``niamey_turnaround/niamey.gds``
     - 258,276,482
     - ``ae66914b697bc4c9``
   * - ``niamey_turnaround/niamey.lef``
     - 577,104
     - ``0df8760e875a6ffc``
   * - ``niamey_turnaround/niamey.upf``
     - 5,772
     - ``99bf4dcd006a7c45``
   * - ``niamey_turnaround/niamey.v``
     - 13,809,201
     - ``f4d5a5bf94688a4b``
   * - ``niamey_turnaround/niamey_SS.lib``
     - 2,047,109
     - ``6ec59743043c3743``
   * - ``niamey_turnaround/niamey_TT.lib``
     - 2,026,091
     - ``8bcb5765e6f4a259``
   * - ``niamey_turnaround/niamey_FF.lib``
     - 2,035,577
     - ``0255b4be1b3cd181``
   * - ``niamey_turnaround/niamey_SS.spef``, ``niamey_turnaround/niamey_TT.spef``, ``niamey_turnaround/niamey_FF.spef``
     - 118,740,335
     - ``1d03a6e9021f54bd``
   * - ``niamey_turnaround/niamey_func_SS.sdc``
     - 5,885
     - ``390369127c9e07af``
   * - ``niamey_turnaround/niamey_func_TT.sdc``
     - 5,894
     - ``d30d4bbb73af544f``
   * - ``niamey_turnaround/niamey_func_FF.sdc``
     - 5,896
     - ``dbfe6f701d6ab88a``
   * - ``niamey_turnaround/niamey_scan_shift_SS.sdc``
     - 3,626
     - ``a05078e771a8dfa7``
   * - ``niamey_turnaround/niamey_scan_shift_TT.sdc``
     - 3,609
     - ``45642f55cb1e7ddf``
   * - ``niamey_turnaround/niamey_scan_shift_FF.sdc``
     - 3,607
     - ``bc1d8892c7b543d1``

Release 1.2
-----------

The files of release 1.2 come from run 025, ``make signoff`` from a clean checkout of commit ``9a2e41d``, whose
``handoff`` step ran ``make handoff``. The top's views were then written again on that build at commit ``3f77eb1``,
whose view constraints cut the reset synchroniser's clock arc, and ``make check-views`` passed on them; the other
files are the run's own. The partition's folder is byte for byte release 1.0's, all 16 files with the checksums of
the release 1.0 table above. The top's folder, ``build/handoff/niamey/``, is below.

.. list-table:: Hand-off files of the top in release 1.2, run 025
   :header-rows: 1
   :widths: 46 16 22

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``niamey/niamey.gds``
     - 254,064,594
     - ``a7844a748c3c0658``
   * - ``niamey/niamey.lef``
     - 577,677
     - ``53876729e4953689``
   * - ``niamey/niamey.upf``
     - 5,772
     - ``99bf4dcd006a7c45``
   * - ``niamey/niamey.v``
     - 13,626,613
     - ``36f12f40c5b6b8a9``
   * - ``niamey/niamey_SS.lib``
     - 2,069,816
     - ``3e5ad9653454b91c``
   * - ``niamey/niamey_TT.lib``
     - 2,082,011
     - ``962f612ddea3c26c``
   * - ``niamey/niamey_FF.lib``
     - 2,053,715
     - ``bbabd0d10cb9ccdc``
   * - ``niamey/niamey_SS.spef``, ``niamey/niamey_TT.spef``, ``niamey/niamey_FF.spef``
     - 115,712,984
     - ``b581a4183b601feb``
   * - ``niamey/niamey_func_SS.sdc``
     - 6,640
     - ``6e3a6b4cef3f4b56``
   * - ``niamey/niamey_func_TT.sdc``
     - 6,668
     - ``049fa5e8cc1f58c1``
   * - ``niamey/niamey_func_FF.sdc``
     - 6,680
     - ``814b3643384cc0f9``
   * - ``niamey/niamey_scan_shift_SS.sdc``
     - 3,608
     - ``1f9d3e94681545f2``
   * - ``niamey/niamey_scan_shift_TT.sdc``
     - 3,607
     - ``0a05ef43783c69d4``
   * - ``niamey/niamey_scan_shift_FF.sdc``
     - 3,628
     - ``508a68c0b0099dfe``

Release 1.3
-----------

The files of release 1.3 come from run 027, ``make signoff`` from a clean checkout of commit ``c4ce363``, whose
``handoff`` step ran ``make handoff``, and the views check passed on them in the same run. The partition's folder
is byte for byte release 1.0's, all 16 files with the checksums of the release 1.0 table above. The top's folder,
``build/handoff/niamey/``, is below.

.. list-table:: Hand-off files of the top in release 1.3, run 027
   :header-rows: 1
   :widths: 46 16 22

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``niamey/niamey.gds``
     - 265,176,796
     - ``1861dd0d11d030b0``
   * - ``niamey/niamey.lef``
     - 577,672
     - ``df92ca36a853d2ed``
   * - ``niamey/niamey.upf``
     - 5,772
     - ``99bf4dcd006a7c45``
   * - ``niamey/niamey.v``
     - 13,788,872
     - ``f82520498df05039``
   * - ``niamey/niamey_SS.lib``
     - 2,061,151
     - ``26ea510de83878b8``
   * - ``niamey/niamey_TT.lib``
     - 2,056,713
     - ``83a339c43ea60d63``
   * - ``niamey/niamey_FF.lib``
     - 2,058,377
     - ``d26f5e73d9370b72``
   * - ``niamey/niamey_SS.spef``, ``niamey/niamey_TT.spef``, ``niamey/niamey_FF.spef``
     - 119,217,416
     - ``3ebedc8487f56008``
   * - ``niamey/niamey_func_SS.sdc``
     - 6,913
     - ``e369ff6dfebf29b0``
   * - ``niamey/niamey_func_TT.sdc``
     - 6,912
     - ``7949f5b085fc00be``
   * - ``niamey/niamey_func_FF.sdc``
     - 6,883
     - ``50d72e15d91666c6``
   * - ``niamey/niamey_scan_shift_SS.sdc``
     - 3,594
     - ``a0a6138086827c4c``
   * - ``niamey/niamey_scan_shift_TT.sdc``
     - 3,608
     - ``9ec59889871298ae``
   * - ``niamey/niamey_scan_shift_FF.sdc``
     - 3,606
     - ``aebc90fbe9b7daac``

Release 1.4
-----------

The files of release 1.4 come from run 029, ``make signoff`` from a clean checkout of commit ``9dfff2d``, whose
``handoff`` step ran ``make handoff``, and the views check passed on them in the same run. The partition's folder
is byte for byte release 1.0's, all 16 files with the checksums of the release 1.0 table above. The top's folder,
``build/handoff/niamey/``, is below; its LEF and UPF are release 1.3's.

.. list-table:: Hand-off files of the top in release 1.4, run 029
   :header-rows: 1
   :widths: 46 16 22

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``niamey/niamey.gds``
     - 265,238,060
     - ``551e1ec523671c3b``
   * - ``niamey/niamey.lef``
     - 577,672
     - ``df92ca36a853d2ed``
   * - ``niamey/niamey.upf``
     - 5,772
     - ``99bf4dcd006a7c45``
   * - ``niamey/niamey.v``
     - 13,793,150
     - ``d9e3d52784114ab5``
   * - ``niamey/niamey_SS.lib``
     - 2,061,516
     - ``a9f5c26ea8066e85``
   * - ``niamey/niamey_TT.lib``
     - 2,056,234
     - ``f8e45a3728267ae0``
   * - ``niamey/niamey_FF.lib``
     - 2,057,773
     - ``900853d948ef0bdc``
   * - ``niamey/niamey_SS.spef``, ``niamey/niamey_TT.spef``, ``niamey/niamey_FF.spef``
     - 119,232,077
     - ``e95723d7ec7b5520``
   * - ``niamey/niamey_func_SS.sdc``
     - 6,879
     - ``579ef032b85f508f``
   * - ``niamey/niamey_func_TT.sdc``
     - 6,913
     - ``7e06b53ff70f3bb5``
   * - ``niamey/niamey_func_FF.sdc``
     - 6,891
     - ``3acdcecf768268b9``
   * - ``niamey/niamey_scan_shift_SS.sdc``
     - 3,594
     - ``2e9580673e228903``
   * - ``niamey/niamey_scan_shift_TT.sdc``
     - 3,599
     - ``6b4ff24c563b2017``
   * - ``niamey/niamey_scan_shift_FF.sdc``
     - 3,606
     - ``aebc90fbe9b7daac``

Sign-off
--------

``make signoff`` builds the partition and the top from an empty ``build/flow``, from the RTL in ``rtl/``, and
judges both levels with ``signoff/niamey_chan.toml`` and ``signoff/niamey.toml``. Every step runs, also after one
has failed, into its own log in ``build/signoff/steps/``. A line with ``pass`` or ``FAIL`` is printed for each
step, and the target fails when any step failed. Steps in one row of the table run side by side.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Runs
   * - ``signoff-clean``
     - removes ``build/flow``
   * - ``chan-views``
     - the partition from synthesis to its GDS and views
   * - ``signoff-chan``, ``top-views``
     - the sign-off command on ``signoff/niamey_chan.toml`` into ``build/signoff/niamey_chan``, beside the top from
       synthesis to its GDS and views
   * - ``handoff``
     - the hand-off folders of both levels
   * - ``signoff-top``, ``checks``, ``check-flat``, ``check-clock-tree``, ``check-upf``, ``check-views``
     - the sign-off command on ``signoff/niamey.toml`` into ``build/signoff/niamey``, beside the project's own
       checks (scan shift, isolation with ``VDD_SNS`` off, X after reset and cell counts, flat timing and the clock
       tree of the whole block, the UPF's names, the top's views, as *Niamey-SIC checks beside sign-off* describes)

``make signoff-chan`` and ``make signoff-top`` run the sign-off command alone on the partition and on the top that
the flow built.

The static IR drop of each rail is judged by the sign-off command and reported in ``report.json`` of each level's
folder. The four-state isolation results are in ``build/checks/isolation`` and
``build/checks/isolation_netlist``.
