006: top placement closure
==========================

Run 005 left the top at −468 ps. Each step below was a full placement whose worst paths
were read before the next change.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Worst paths
   * - Clean build of 60e1637 (run 005)
     - −468.3
     - −19,872
     - 573
     - ``cell_in4_tready`` −468, ``u_chan4/cell_tvalid`` −462, solver −143, ``s_axil_bvalid`` −49
   * - Scan ports keep only their hold checks in the flow's constraints
     - −147.3
     - −16,498
     - 494
     - solver ``high_part_n[26]``, ``cell_in1_tready`` −120
   * - ``scan_en`` also
     - −75.9
     - −6,990
     - 232
     - solver scaler, ``cell_tready_port[3]/D`` −68, AXI4-Lite −47
   * - Fences, crossing nets on M6 and M7, AXI4-Lite outputs from ``clk_axil`` registers
     - +12.6
     - 0
     - 0
     - solver ``high_part_n[25]`` +12.6

Repair had not failed for want of permission: nothing was ``dont_touch``. In the flow's
constraints ``scan_en`` was free and the scan ports were timed at the core clock, so the
path from ``scan_en`` through the clamps to ``scan_out[14]`` missed by 524 ps. Repair
works on the worst endpoint first and gave up after five seconds, which left the
solver's 532 endpoints unrepaired. In the flow's constraints the scan ports now keep only
their hold checks; the sign-off modes time them as before.

The ``tready`` register of each channel sat in the spine, about 300 um from its pin and
from the partition's ``cell_tvalid`` pin, and no repeater may stand over a partition.
Each channel's input path (the register, its gate, the ``tready`` clamp, the port
inverter and the transfer gate) is now fenced in the always-on strip over its own
partition, and each partition's clamps with their clamp register in a 5.4 um band along
its inner edge. The 26 nets that must cross a partition are estimated on M6 and M7.
Repair had rebuilt some clamps into other gates, so the functional clamps are now kept as
written. The AXI4-Lite readies and valids come straight from ``clk_axil`` registers
again, cleared by the synchronous reset within two cycles, as the interface allows.

The solver's worst path is logic: 26 gates, 727 ps of cells and 31 ps of wire over
12.7 um, at +12.6 ps. With the routed partition's timing views the same flow gives
+12.0 ps. Scan shift is at +737.8 ps. Not checked here: hold (−6.9 ps before the tree),
corners other than SS, and the own checks on the new placement.
