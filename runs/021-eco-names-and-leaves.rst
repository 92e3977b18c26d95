021: the turnaround ECO with escaped names and leaves of its own
================================================================

The ECO of run 020 was built again on run 019's databases, with ``make eco-layout FLOW_THREADS=4`` at commit
``f7eb616``, and judged with ``signoff run signoff/niamey_turnaround.toml -j 4`` and every check but ``bench``,
``coverage``, ``mutants``, ``drc`` and ``record``. The three function checks judge the patched RTL, which this
run does not change, and passed in run 020. A ``drc`` run was started beside it at ``-j 2`` and stopped after
36 minutes, with 55 of its 884 windows done, because at that rate it would have taken nine hours. This is not a
``make signoff`` from a clean checkout.

Causes
------

The parasitics, power and drop misses of run 020 had one cause, and it was not the held clock nets that run 020's
record named. The database keeps the flat netlist's names with their brackets escaped
(``u_txref/u_power/cross_i\[12\]$_DFF_P_``), and the ECO had named its own cells and nets with plain brackets
(``u_turnaround/largest[4]$_DFFE_PP_``). The DEF then reads such a name as a bus bit, so the extraction and the
netlist named the same net differently. The 860 nets were those that reach a new cell, the clock leaves that had
taken new registers among them, and power found no net of the register file's edits. The ECO now escapes every
new name as the database does, and the register file's gates are named without brackets.

The clock slew miss came from the leaves. Hung five to a leaf, the 327 registers of the monitor filled the few
leaves near it and took leaves up to 200 um away::

  u_turnaround/ref_last$_SDFF_PP0_        194.2 um to its leaf's nearest register, 199.8 um to the leaf buffer
  u_turnaround/largest[13]$_DFFE_PP_      142.6 um                                   147.9 um

The monitor's registers now get leaf buffers of their own: nine groups by place, each buffer a twin of the
nearest released leaf that is clocked within the window, on that leaf's input net and at its group's centre
(4.6 to 12.0 um from its twin). The groups hold 9 to 59 registers. The released nets that the edits join fell
from 169 to 105.

The rerouted-net figure counts the new cells' own nets too. The final DEF has 70,056 nets against release 1.0's
68,312, one for each of the 1,744 new cells, and the figure is 2,604, so 860 are released nets. A comparison of
the two DEFs by script found 871 released nets whose wiring text differs (2 of them only in order). The bound of
1,500 had been derived for released nets alone, so no ECO of this size could meet it. It is now 3,400, the 1,900
allowed new cells and 1,500 released nets (*Niamey-SIC turnaround ECO*, section *Sign-off*). The bound was changed
after this run.

Results
-------

::

  PASS  lock, design, size, structure, placement, frozen, equiv, grid, electrical, slack, corners,
        crossings, macros, lvs, rtl, exceptions, constrained, sdc, routing, gatesim, levels
  FAIL  parasitics, clocks, power, ir: nothing fails under the pending row (0 of 70,010 nets without
        parasitics; clock slew 41.5 ps at TT; drop VDD 1.24%, VDD_SNS 1.03%, VSS 1.45% against 1.6%)
  ERROR goals: bench figures not measured (bench not run); nets_rerouted 2604 (at most 1500)
  SIGNOFF FAIL niamey_turnaround (not signed off): 21 passed; not run: bench, coverage, mutants, drc, record

The four checks that fail do so only because their rows still stood in ``signoff/pending``; the rows were
removed after this run.

.. list-table:: Release 1.0's top, run 020 and run 021
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
     - Run 021
   * - Setup, worst over modes and corners (ps)
     - +7.1
     - +1.9
     - +3.4 (``cell_in2_tvalid`` to ``u_chan2``, SS)
   * - Hold, worst (ps)
     - +4.9
     - +0.5
     - +8.1 (FF)
   * - Clock slew at TT, worst (ps)
     -
     - 153.9
     - 41.5
   * - Cells added
     -
     -
     - 1,744
   * - Nets rerouted (figure)
     -
     - 2,848
     - 2,604
   * - Power at the peak, TT (mW)
     - 586.1
     - not known
     - 587.0
   * - Static drop, top's share: ``VDD``, ``VDD_SNS``, ``VSS``
     - 1.20%, 1.03%, 1.43%
     - not known
     - 1.24%, 1.03%, 1.45%
   * - Cell area (um2)
     - 11,088
     - 11,339
     - 11,337
   * - Wire (um)
     - 768,404
     - 795,050
     - 791,100

The hold stage added 28 buffers in ``func`` at FF in three rounds and none in ``scan_shift``. ``make eco-checks
FLOW_THREADS=4`` on this build passed all nine steps in 978 s, each with its bad input failing as expected. Flat
timing gives setup +4.0 ps at SS and hold +8.5 ps at FF in both modes, and the flat clock tree 540.4 ps of
insertion and 65.2 ps of skew at SS (384.5 and 68.8 ps at FF). Release 1.0's top gives 553.3 and 77.0 ps in the
same check, so its latest register and SRAM clocks now arrive 13 ps earlier at SS. No trunk wire moved, but
the extraction gives 381 clock nets a different capacitance (47 of them rerouted), the trunk net
``clock_trunk_010364`` 5.6 fF less than in release 1.0, because wires beside it moved. How much of the 13 ps
each accounts for was not traced. The ECO built at ``FLOW_THREADS=8`` in run 022 wrote the same ``final.def``
and ``final.gds`` as this one (equal SHA-256).

Not run: ``drc``, ``bench``, ``coverage``, ``mutants``, ``record`` and the release bars. DRC of the ECO'd top is
still not known after this run.
