020: the turnaround ECO on release 1.0's routed top
==================================================

The ECO of release 1.1 (*Niamey-SIC turnaround ECO*) was built on the routed databases of run 019, copied into a
build folder of its own, with ``make eco-layout FLOW_THREADS=8`` at commit ``2dcfb28``. It was then judged with
``signoff run signoff/niamey_turnaround.toml -j 6`` and every check but ``drc`` and ``record``, and with ``make
eco-checks FLOW_THREADS=4``. This is not a ``make signoff`` from a clean checkout, and release 1.0's databases
were not rebuilt in this run.

Several trial layouts came first, each judged by the sign-off command's timing and frozen checks. They decided
the ECO's structure:

- Monitor timing. The first monitor missed setup at SS by 9.6 ps and then 34 ps inside its member scan (an eight-way
  multiplexer, a 16-bit compare and an increment in one cycle). The scan now takes three stages, and every start
  event is registered in the monitor first.
- The clock. Hung on released leaves eight to a leaf, the new registers were clocked up to 70 ps apart. A branch of
  new leaf buffers under the tree's third level was worse, at 80 ps. Five to a leaf, from leaves within 10 ps of
  their neighbours' median, passed.
- The trunk. Routing the touched nets anew moved 2,132 released nets, the trunk among them, and took the
  partitions' clock 8 ps earlier (``cell_in2_tvalid`` to ``u_chan2`` at −1.2 ps). Global routing now only adds
  guides, and the released clock and trunk nets are held as special wiring while the router runs.
- Placement. Drawn to its inputs, the monitor filled the west column and the route failed with 6,894 markers. It is
  now kept east of the column and spread by the placer, and the route had no marker.
- Hold. The hold stage read the new paths up to 18 ps better than sign-off did, so the margins are 25 ps on scan
  links and 20 ps on functional paths.

Sign-off of the ECO'd top::

  PASS  frozen       4 of 4        PASS  slack        42 of 42
  PASS  equiv        6 of 6        PASS  electrical   13 of 13
  PASS  rtl          7 of 7        PASS  lvs          7 of 7
  PASS  bench       14 of 14       PASS  routing      6 of 6
  PASS  coverage     3 of 3        PASS  mutants      2 of 2
  PASS  gatesim     22 of 22       PASS  levels       1 of 1
  FAIL  parasitics   0 of 3: 860 of 70050 loaded nets have no or partial parasitics
  ERROR power, ir: the parasitics do not fit the layout (net u_regfile/eco_read_data\[3\] not found)
  FAIL  clocks      11 of 13: slew 153.9 ps (at most 60), u_turnaround/ref_last$_SDFF_PP0_/CLK; 5 pins over
  FAIL  goals        8 of 9: nets_rerouted 2848 (at most 1500)
  SIGNOFF FAIL niamey_turnaround (not signed off): 24 passed; failed: power, ir, parasitics, clocks, goals;
  not run: drc, record

Setup slack is +1.9 ps and hold slack +0.5 ps over every mode and corner; the cell area is 11,339 um2 (run 019:
11,088), wire 795,050 um (768,404). The frozen check finds no released cell moved, removed or resized.

.. list-table:: Release 1.0's top and the ECO'd top
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Setup, worst over modes and corners (ps)
     - +7.1
     - +1.9
   * - Hold, worst (ps)
     - +4.9
     - +0.5
   * - Synthesized cells (top)
     - 49,691
     - 51,450 (patched top)
   * - Scan chains of the top
     - 4 x 3,672
     - 4 x 3,754
   * - Flat clock skew SS / FF (ps, own check)
     - 77.0 / 80.0
     - see ``make eco-checks``: passed

``make eco-checks`` passed every step: scan flush through all 36 chains, isolation on the patched RTL and the
routed netlists, X after reset with ``TURNAROUND`` read as 0, threshold flavours, flat timing, the clock tree, the
floorplan check on the routed DEF, the ECO'd top's views and the UPF names, each with its bad input failing.

What failed, and its cause as far as it was traced:

- ``parasitics``: the 860 nets are released clock nets, which the route holds as special wiring and gives back.
  The routing and LVS checks find them connected, so the wires are there; how they are given back does not suit
  the extraction. Not traced further in this run.
- ``power`` and ``ir``: the ECO's own names carry brackets inside a flat name (``eco_read_data[3]``), which the
  netlist and the extraction write differently. Plain names will mend it.
- ``clocks``: five new registers sit far from the leaves they took, so their stubs are long.
- ``goals``: the router moved 2,848 released nets against the bound of 1,500, which came from trial routes.

Not run: ``drc`` (the longest check at the top), ``record`` (no row for this configuration yet), the release
bars, and ``make signoff`` from a clean checkout, which would rebuild release 1.0 and prove its databases
unchanged. Power, drop and DRC of the ECO'd top are therefore not known.
