013: the top's power grid over the partitions
=============================================

The top's static drop missed its share of 1.6% on ``VDD_SNS`` (3.58%) and ``VSS``
(3.46%) once each partition drew its own run's 70.45 mW (run 010). The grid over the
partitions was redesigned for their current, and the top was rebuilt from synthesis to
GDS on the signed-off partition of run 008 and judged with ``signoff run
signoff/niamey.toml --only power,ir``.

Drop map before
---------------

Sign-off's power and IR drop on the routed top of the seeded build, whose grid still
lacked ``VDD`` on the rows' M8 bands:

::

  FAIL  ir           0 of 3 items passed, 1046 s
          fail drop/VDD: 3.0781 % (at most 1.6), 21.5 mV at port_res_out4_tdata_2110404 (671.031, 484.65)
          fail drop/VDD_SNS: 3.5799 % (at most 1.6), 25.1 mV at u_chan7 (587.616, 152.775)
          fail drop/VSS: 3.4646 % (at most 1.6), 24.3 mV at u_chan3 (587.616, 485.901)

The worst points of ``VDD_SNS`` and ``VSS`` are the centres of the east column's
partitions. The analysis feeds a block's current into each of its pins at the pin's
middle, so all of a partition's 100.6 mA enters the top's grid along its north-south centre
line, 1.9 mA at each of its 53 M6 pins of a net. In ``ir/VDD_SNS.current.csv`` the vias
from ``u_chan7``'s pins into the M7 strap 1.9 um from that line carry 37.4 mA (37% of the
partition), the next strap 12.5 um west 19.0 mA, and the rest falls off with distance.

Where the drop accumulates was measured by setting one layer's resistance near zero at a
time in OpenROAD's analysis of the seeded floorplan, with sign-off's sheet resistances,
bumps and partition power (these are estimates, not sign-off figures; the unchanged grid
read 25.5 mV on ``VDD_SNS`` there, against sign-off's 25.1 mV):

==============================================  ===================
Layer near zero                                 ``VDD_SNS`` drop
==============================================  ===================
none                                            25.5 mV
M6 (the partition's pins)                       8.2 mV
M8                                              16.2 mV
M7                                              20.5 mV
M9                                              20.0 mV
V6 (M7 to the pins)                             24.9 mV
V7 and V8                                       24.4 mV
==============================================  ===================

The drop gathers along the partition's own pins, from the centre line to the nearest M7
strap, and along the M8 bands (one of each net every 25 um) that bring the current across
from the M9 straps. M7 and M9 add less, and the vias down to the pins little. By hand,
with the derivation in the floorplan chapter, the former grid gives 13.6 mV across M8 and
the pins, 7.5 mV along the M7 strap beside the centre line between bands 25 um apart and
5.9 mV along the pin into that strap, 27 mV in all.

Candidates
----------

Each candidate's grid was first laid on the seeded top's routed database in place of the
old one and estimated in the same way, then the chosen one was built and signed off.

* A: a grid of its own over each partition, ``VDD_SNS`` and ``VSS`` only, with M7 straps
  every 2.5 um (one of each net 0.4 um from the centre line) and M8 bands every 5.4 um
  beside their own pins. It took the partitions' rails to about 1.1%, but ``VDD`` rose to
  1.64%: the east channel beside the rows had lost its only ``VDD`` M7 strap, which stood
  over the partition's edge, and its M8 bands had no ``VDD`` strap on M9 to reach.
* B: A, with M8 bands of ``VDD`` and ``VSS`` every 12.5 um over the spine and in the
  always-on strips, one ``VDD_SNS`` band along the spine, a ``VDD`` strap on M9 under
  every ``VDD`` bump column, and ``VDD`` straps of its own on M7 and M9 in the east
  channel. Without the spine's ``VDD_SNS`` band the partitions' grids formed four
  separate parts, which the grid builder joined with a band of its own choosing.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VDD_SNS``
     - ``VSS``
   * - Seeded build, sign-off
     - 3.08%
     - 3.58%
     - 3.46%
   * - Grid of commit ebc1712 on the seeded layout, estimate
     - 1.56%
     - 3.56%
     - 3.4%
   * - A on the seeded layout, estimate
     - 1.64%
     - 1.03%
     - 1.40%
   * - B on the seeded layout, estimate
     - 1.27%
     - 1.03%
     - 1.28%
   * - B rebuilt and routed, sign-off
     - 1.15%
     - 1.03%
     - 1.24%

The estimates of ``VDD`` and ``VSS`` on the seeded layout are the highest instance
voltages of OpenROAD's analysis with the seeded run's instance powers; the ``VSS`` figure of
the ebc1712 grid is that of its floorplan.

Sign-off of B
-------------

::

  PASS  power        3 of 3 items passed, 457 s
  FAIL  ir           3 of 5 items passed, 1164 s
          pass drop/VDD: 1.1514 % (at most 1.6), 8.06 mV at clkbuf_leaf_7_clock_registers_010367 (50.436, 323.73)
          pass drop/VDD_SNS: 1.0343 % (at most 1.6), 7.24 mV at u_chan7 (587.616, 152.775)
          pass drop/VSS: 1.2416 % (at most 1.6), 8.69 mV at clkbuf_leaf_7_clock_registers_010367 (50.436, 324)
          fail pending/drop/VDD_SNS: nothing fails under the pending row niamey:ir:drop/VDD_SNS: remove the row
          fail pending/drop/VSS: nothing fails under the pending row niamey:ir:drop/VSS: remove the row
  figures: power_mw=601.68

Every rail is at least 10% under the share (1.45%). The ``ir`` check fails only because
the pending list still carries the two rows, which must go. The worst points of ``VDD``
and ``VSS`` are now in the spine at its west end, beside the power store, where the top's
own cells draw most; the partitions read 1.03%.

Routing and timing
------------------

The first global route wrote two congested gcell edges to its congestion report, both in
the spine by the solver (x 364 and 378 um, y 315 um) and none over a partition. After
repair on the global routes two gcell edges exceed their adjusted capacity by two tracks
(``GRT-9010``, with free tracks left). Detailed routing ended with no marker, and the ECO
stages with none. The ECO met setup in its own session (+5.2 ps at SS, from −18.1 ps
after routing), and shift-mode hold at FF kept +2.0 ps.

Sign-off's ``--only slack`` on the same layout missed by a few picoseconds on the cell
inputs' paths through the always-on strips into the partitions:

::

  FAIL  slack        39 of 42 items passed, 417 s
          fail setup/func/SS: -0.006423 ns (at least 0), cell_in3_tvalid to u_chan3/cell_tvalid; 2 of 31688 endpoints miss, by 0.006487 ns in all
          fail hold/func/FF: -0.005282 ns (at least 0), cell_in5_tvalid to u_chan5/cell_tvalid; 2 of 31686 endpoints miss, by 0.009358 ns in all
          fail hold/scan_shift/FF: -0.005238 ns (at least 0), cell_in5_tvalid to u_chan5/cell_tvalid; 2 of 31722 endpoints miss, by 0.00927 ns in all

Run 010 met both on the grid before. These paths run from the die pin through the strip
beside the partition's outer edge and use no layer that the grid changed for signals (the
strips gained M8 bands, which carry no signal). The top was also synthesized afresh from
this checkout, since the seeded netlist was older, so placement and the ECO's result
differ from run 010's; the cause of the misses is not yet established, and they stay
open.

The routed top has 71,212 instances without fill, taps and decaps (partitions and SRAMs
counted).

Not run or open
---------------

* The partition was not rebuilt. Its fingerprints in the seeded build differ from this
  checkout's flow library, so ``make`` would have rebuilt it and voided its sign-off of
  run 008; the top's stages were run with the Makefile's commands instead, on the seeded
  partition.
* DRC, LVS and the rest of sign-off were not run on this layout. M8 over the partitions is
  59% covered and M7 43%, and the via arrays from M7 to M8 number about 49,000, which the
  DRC deck has not yet judged.
* Power and drop rest on the SRAMs' typical-only models and on the partition's stated
  power, and are estimates.
* With ``macro_mw.niamey_chan`` taken out of a copy of the configuration and the
  partition's run present, sign-off counted each partition at its own run's power
  (``note: each niamey_chan counts with the 70.45 mW of its own run``, 601.67 mW in all,
  against 601.68 mW with the figure stated). The configuration still states it.
