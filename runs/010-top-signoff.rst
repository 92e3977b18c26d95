010: the top's first full sign-off
==================================

The top was signed off four times (``signoff run signoff/niamey.toml --record``), each
run judged as far as it went and the next started once its misses had a fix. The first
three were stopped after the results that decided the next step, the fourth ran to the
end. Each run's layout came from the flow of the commit named, built from synthesis
on the signed-off partition.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow at
     - Misses
     - Fix that followed
   * - 1
     - 3e4472b
     - structure: 4 constant outputs and 13 unread inputs not listed; rtl: the comparison
       could not read the RTL (``$mem_v2``); crossings: ``scan_in`` into the partitions
       in ``func``; slack: setup −26.7 ps on ``cell_in0_tvalid``; ir: 96% on ``VDD``,
       14.3% on ``VDD_SNS``, 11.6% on ``VSS``; mutants 25 of 30
     - the unread AXI4-Lite bits and the OKAY responses listed with the register map's
       reason, ``scan_in`` static in ``func``, each queue entry and divisor stage with
       registers of its own (RTL), bumps on both grids of the map fed along their pads,
       the ECO stage
   * - 2
     - d6ad29d
     - slack: setup −2.2 ps on ``cell_in3_tvalid``, hold −6.5 ps at SS on a scan input
       in ``u_txref/u_recip``
     - the ECO sizes and buffers after its swaps
   * - 3
     - 23c3c24
     - slack: setup −6.3 ps on ``cell_in3_tvalid``, hold −2.0 ps at FF in ``scan_shift``
       on ``s_axil_wvalid`` into a clock gate's enable; ir: 3.6% on ``VDD`` in the west
       column (``VDD_SNS`` and ``VSS`` within 1.6%)
     - ECO margin 25 ps, a shift-mode hold ECO at FF, ``VDD`` on the rows' M8 bands
   * - 4
     - 552309d
     - size (open); levels: no partition run had judged this build's partition GDS; ir
       once the partitions' power is counted: ``VDD_SNS`` 3.58%, ``VSS`` 3.46%
     - listed as pending: the top's grid over the partitions is to be widened

Run 4
-----

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  OPEN  size         1 of 2 items passed, 53 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  crossings    5 of 5 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 282 s
  PASS  bench        13 of 13 items passed, 288 s
  PASS  grid         9 of 9 items passed, 288 s
  PASS  parasitics   3 of 3 items passed, 374 s
  PASS  electrical   13 of 13 items passed, 374 s
  PASS  slack        42 of 42 items passed, 378 s
  PASS  corners      11 of 11 items passed, 385 s
  PASS  macros       11 of 11 items passed, 861 s
  PASS  gatesim      20 of 20 items passed, 1058 s
  PASS  power        3 of 3 items passed, 1094 s
  PASS  rtl          7 of 7 items passed, 1220 s
  PASS  routing      6 of 6 items passed, 1412 s
  PASS  exceptions   3 of 3 items passed, 1432 s
  PASS  constrained  19 of 19 items passed, 1432 s
  PASS  clocks       13 of 13 items passed, 1432 s
  PASS  sdc          20 of 20 items passed, 1435 s
  PASS  ir           3 of 3 items passed, 1515 s    (partitions at 0 mW: not valid, see below)
  PASS  lvs          7 of 7 items passed, 1678 s
  PASS  mutants      2 of 2 items passed, 1722 s
  PASS  drc          3 of 3 items passed, 5254 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL niamey (not signed off): 27 passed; failed: levels; open: size

The ECO of run 4 swapped 588 cells to their SLVT twins, sized the rest at SS, and found
no endpoint of the shift mode within 5 ps at FF in its own session. The cell inputs'
setup into the partitions is the block's narrowest window: the port budget (376 ps),
the partition's own setup at its pin and the uncertainty leave about 95 ps for the
strip's path from the pin through a port buffer and the transfer gate, and the ECO's
single-corner session read these paths 6 to 14 ps better than sign-off, so it now aims
at 25 ps.

DRC ran the deck on 871 of the die's 4,352 windows with no marker in a judged rule. The
``levels`` check failed because this build's partition GDS had been judged by no
partition run of its own: the partition was signed off in run 008 on a DEF that is byte
for byte this build's, but its GDS carries a new time stamp. ``make signoff`` runs the
partition first in the same build. For the same reason run 4 counted the partitions'
power at 0 mW on ``VDD_SNS``, which left that rail's drop at 0.00%. The configuration now states each
partition's power from its own sign-off (70.45 mW, run 008), and power and IR drop were
run again on the same layout (``--only power,ir``):

::

  FAIL  ir           1 of 3 items passed, 1107 s
          fail drop/VDD_SNS: 3.5799 % (at most 1.6), 25.1 mV at u_chan7 (587.616, 152.775)
          fail drop/VSS: 3.4637 % (at most 1.6), 24.2 mV at u_chan3 (587.616, 485.901)

``VDD`` meets its share at 1.50%. The drop on ``VDD_SNS`` and ``VSS`` stays open in the
pending list: the partitions take their supply through the top's M7 straps and M8 bands,
which are to be widened over them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
   * - Setup and hold, every mode and corner
     - met (42 of 42 items)
   * - Top cells after synthesis, partitions aside
     - 49,788 (at most 48,000, open)
   * - Line and branch coverage
     - 99.4%, 99.0%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Router markers, opens, shorts
     - 0, 0, 0
   * - Static IR drop (limit 1.6%)
     - ``VDD`` 1.50%, ``VDD_SNS`` 3.58%, ``VSS`` 3.46%

The project's own checks ran on the same build (``doc/checks.rst``): scan, isolation and
X after reset pass, SLVT is 11.2% of the block, flat setup (+3.0 ps) and functional hold
(+8.4 ps) pass, and three stay open in the pending list: the partition's utilisation
(56.1%), the insertion delay at SS (669.4 ps, skew 76.8 ps passes) and the flat block's
shift-mode hold at its ports (−5.5 ps). Power and IR drop rest on the SRAMs'
typical-only models and are estimates.
