007: first full sign-off of the partition
=========================================

The partition was taken from placement through its clock tree, routing, fill and the
GDS merge, and its views for the top were written from the routed database. The whole
sign-off then ran once on it (``signoff run signoff/niamey_chan.toml``, 47 minutes).

::

  PASS  size, structure, design, placement, crossings, grid, lvs, parasitics, slack,
        corners, bench, coverage, macros, exceptions, constrained, clocks, sdc, power,
        ir, gatesim, drc, mutants
  FAIL  equiv        13443 of 13443 registers' next states differ from the synthesised netlist
  FAIL  rtl          12931 of 13107 registers' next states differ from the RTL
  FAIL  electrical   9 ports meet logic with no buffer or pad between: cell_tlast, cell_tvalid, ...
  FAIL  routing      rules/Metal_Spacing/M4: 4 at the stacked SRAMs' pin edge (y = 162.360 um)
  ERROR record       runs/signoff.csv has no row for niamey_chan
  SIGNOFF FAIL niamey_chan (not signed off): 23 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +6.0 / +95.5 / +130.9 ps
   * - Hold slack, FF / TT / SS
     - +9.9 / +16.6 / +21.6 ps
   * - Clock latency and skew at SS
     - 222 ps, 25 ps
   * - Static IR drop (limit 0.8%)
     - 0.62% (4.3 mV)
   * - Power over the ``VDD_SNS`` peak window
     - 68.8 mW (SRAMs 27.4 mW, estimates)
   * - Line and branch coverage
     - 99.9%, 99.7%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
   * - Utilisation at the end (cells, taps and SRAMs)
     - 54.7%
   * - Router markers
     - 4

The equivalence and RTL checks compared the scan-inserted layout with scan free: the
configuration now declares the scan ports and holds ``scan_en`` low, as the sign-off
command expects for scan added at layout. The unbuffered ports and the four M4 spacing
markers are the flow's to fix (input buffers on every port, and the pin edge of the
stacked SRAM columns). The partition's insertion delay (222 ps) is over its 180 ps share
of the 595 ps limit, which leaves the top's trunk 373 ps instead of 380 ps. Utilisation
grew from 53.0% at the floorplan to 54.7% with the tree, hold buffers and repair, over the
53% target. Figures that rest on the SRAMs' typical-only models are estimates.
