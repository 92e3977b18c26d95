008: partition routed clean and signed off
==========================================

The partition was rebuilt from synthesis on a new machine and taken to GDS again, then
signed off twice in full (``signoff run signoff/niamey_chan.toml --record``). The second
run gave SIGNOFF PASS at commit 6758ac4, the first one since the flow reached GDS.

Routing
-------

The four M4 spacing markers of run 007 lay where the two SRAMs of a column abut: the wire
to the upper SRAM's first pin passed the lower one's edge too close. The SRAMs of a column
now stand nine M4 tracks (0.432 um) apart, with routing below M5 blocked in the gap. The
first route of this layout stopped the flow's setup floor at -275 ps on the global routes,
with a 2.16 um gap that the router used as a passage (134% demand at its mouth); the
narrow, blocked gap routed with no marker.

The flow's own constraints timed ``scan_en`` at the core clock, so repair spent itself on
its tree (routed setup -69.7 ps, every failing endpoint an ``SE`` pin). Its setup is now
left to the shift mode, as the top's flow already did.

Sign-off
--------

::

  run 1   PASS 25   FAIL slack         hold/func/FF -1.6 ps, pstat_code[23] to pstat_code_q[23]
                    FAIL electrical    port_buffers: cell_tvalid meets logic with no buffer
  run 2   SIGNOFF PASS niamey_chan: 27 passed

The port buffer of ``cell_tvalid`` had been added in the clock stage and taken away by
repair, and the output ``closed`` was driven by a buffer far inside, which the top read
as a 299 ps slew at the pin. Every signal port now gets a buffer at its pin unless a
buffer already stands within 10 um, and repair keeps them. Sign-off read the hold path
from ``pstat_code[23]`` 12 ps shorter than the flow (+10.2 ps in the flow), so hold repair
now keeps 15 ps in hand. The new hold buffers on the SRAMs' shared write-data nets left
inputs at up to 668 ps of slew; the route stage now repairs slew on the global routes and
gives the repair on extracted wires five rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack at SS (worst mode)
     - +7.4 ps
     - +13.4 ps
   * - Hold slack at FF (worst mode)
     - −1.6 ps
     - +11.7 ps
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Clock latency and skew at SS (sign-off's figures)
     - 262 ps, 74 ps
     - 255 ps, 64 ps
   * - Static IR drop (limit 0.8%)
     - 0.75%
     - 0.70%
   * - Power over the ``VDD_SNS`` peak window (TT)
     - 70.4 mW
     - 70.4 mW
   * - Utilisation (sign-off's figure)
     - 55.2%
     - 56.1%
   * - Line and branch coverage
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The partition was then rebuilt once more from the floorplan by the top's build, which had
changed a library file, and its final DEF came out byte for byte the same as the
signed-off one (the GDS differs only in its time stamp). The power and IR figures rest on
the SRAMs' typical-only models and are estimates. The project's own utilisation check
reads 56.1% against the target of 53%, which stays open (listed in the pending file): the
floorplan is sized at 53%, and the tree, a buffer at every port and about 11,450 hold
buffers add the rest, most of the hold buffers on the shift paths into the flops' scan
inputs. The partition's
insertion delay (255 ps) is over its 180 ps share of the 595 ps limit.
