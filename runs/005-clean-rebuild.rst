005: clean rebuild through placement and the CI flow
====================================================

Both levels were rebuilt from a clean checkout of commit 60e1637, after the rounds on the
solver's timing, the clamps and the join had landed. The same run set up the CI flow:
the partition from a clean build through global placement with its constraints checked,
the equivalence of the globally placed netlist with the RTL, and the early sign-off of
both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - WNS, setup at SS (ps)
     - +14.97
     - −468.3
   * - TNS (ps)
     - 0
     - −19,872
   * - Failing endpoints
     - 0
     - 573
   * - Hold WNS before hold repair (ps)
     - −6.84
     - −6.84
   * - Synthesized cells
     - 54,554
     - 49,972
   * - Placed cells, taps aside
     - 59,656
     - 58,049
   * - Utilisation
     - 53.5%
     -

The top became worse than in run 004 (−89.9 ps). Its worst paths::

  cell_in4_tready (output)                     -468.3
  u_chan4/cell_tvalid                           -462
  u_solver/u_mac ... complex_im_n[1][36]        -143
  s_axil_bvalid (output)                         -49

The first two share one cause: ``cell_tready_port[4]`` is an x1 scan flop that drives
31.8 fF with a 504 ps slew and was placed far from both its pin and the partition, and
repair neither sized nor buffered it. The clamp AND inputs also reach 772 ps of slew
against 320. The AXI4-Lite outputs are gated by the core reset launched on ``clk``, which
leaves 94 ps before a ``clk_axil`` output budget. Of the 573 endpoints, 532 are in the
solver. The solver placed alone in a strip as tall as the spine met +25 ps after repair,
so the top's losses there are taken as placement until the paths show otherwise. The
next round places each channel's input path in its own strip, buffers the clamp enables
and returns the AXI4-Lite outputs to ``clk_axil`` registers.

The CI flow passed five of its six steps in 293 s from a fresh clone with an empty
``HOME``. The model step failed because the cases recorded an older solver revision; the
cases were regenerated with identical data. Each of the flow's own checks was seen to
fail on a planted fault (a constraint on a pin that does not exist, a deleted output
delay, an SRAM off its track, overlapping, outside the core or turned, a cut grid
connection, a disconnected SRAM supply pin, and an AND gate changed to an OR for the
equivalence check).
