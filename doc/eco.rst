Niamey-SIC turnaround ECO
=========================

Release 1.1 (tag ``v1.1``, commit ``4da657f``) was made by this ECO on release 1.0's routed top. From release 1.2
the top is laid out in full from ``rtl/``, which holds the turnaround register. The ECO's patches and scripts stay
in ``eco/turnaround``, outside the build and CI, with its sign-off configuration
``signoff/niamey_turnaround.toml``, and they run at commit ``4da657f`` (tag ``v1.1``).

Release 1.1 adds the ``TURNAROUND`` register (*Niamey-SIC interface*, section *Turnaround register*) and changes
``ID`` to 0x4E53_0101. The change is made as an ECO on release 1.0's routed top. Release 1.0's RTL, bench and flow
scripts were not edited for it, so ``make`` at release 1.1 still rebuilt release 1.0's databases, and the partition
was not touched: its GDS and views were release 1.0's.

Sources
-------

The change to the RTL and to the bench stands as two patches, ``eco/turnaround/rtl.patch`` and
``eco/turnaround/bench.patch``, which ``make eco-source`` applies to a copy of ``rtl/`` and ``tb/`` under
``build/eco/turnaround/src``. The patched design is described by ``eco/turnaround/design.json``.

.. list-table:: RTL changes
   :header-rows: 1

   * - Unit
     - Change
   * - ``niamey_turnaround`` (new)
     - the turnaround monitor: an age for each stream's last ``tlast``, a scan of the members at each close, two
       counts in flight, ``LAST`` and ``LARGEST``
   * - ``niamey_regfile``
     - ``TURNAROUND`` read at word 0x00A, a clear register on ``clk_axil`` for a write to it, ``ID`` bit 0
   * - ``niamey_txref``
     - the intake's accepted-symbol registers are brought out as ``ref_take_valid`` and ``ref_take_last``
   * - ``niamey``
     - the monitor's instance and its connections

Every input of the monitor is a register of release 1.0 (``chan_held``, the intake, the close, the reset
synchroniser, the sequencer's ``lockstep_rst`` and the divider's ``axil_phase``), and the monitor registers each
start event before any logic reads it. Its member scan takes two cycles a member in three stages, so no cycle holds
more than one 16-bit compare or increment. The latencies are fixed, and the monitor counts them in, so the
figures are exact by the interface's rule. The end event is read from the ports' own registers without a stage,
so that ``LAST`` takes a CPI's figure in the cycle after its last residual.

Netlist edits
-------------

Synthesis makes two netlists from the patched sources: the whole top (``build/eco/turnaround/synth``), which
equivalence compares the ECO with, and the monitor alone (``build/eco/turnaround/monitor``), whose cells the ECO
adds. The ECO (``eco/turnaround/layout.tcl``) reads release 1.0's ``final.odb`` and writes these edits by script:

- the monitor's cells, its registers named as the patched top's synthesis names them;
- an inverter beside each released register that the monitor reads, on its ``QN`` net, so that the released net
  gains a short stub and the long wire is the ECO's own;
- in the register file (``eco/turnaround/regfile.tcl``), a decode of word 0x00A and of word 0 from the read
  address registers, an ``AO21`` ahead of each read data register's ``D`` that ORs in the field's bit (word 0x00A
  read 0 before), ``ID`` bit 0 ORed in at word 0, and the clear register with its write decode;
- each new register as its scan twin, ``SE`` through one new buffer from a released neighbour's enable net.

New cells and nets are named as the database keeps the flat netlist's names, with their brackets escaped. Named
with plain brackets, they read as bus bits in the DEF, so the extraction and the netlist named 860 nets
differently and the power analysis found no net of the register file's edits (run 020).

Placement, clock and scan
-------------------------

Every released cell is locked from the start. The new cells start at the mean of the pins they share a net with,
no further west than 30 um east of the west column, and the placer spreads them over the free room with the
released cells fixed. Drawn together, they piled up and the route failed there. The legaliser then takes them to
free sites. Fill and decap are removed and placed again around them.

The monitor's registers get leaf buffers of their own on ``clk``. They are grouped by place into nine groups
(twenty rounds of k-means, one group for each 40 registers), and each group's buffer is a twin of the nearest
released leaf among those whose registers within 200 um of the monitor are clocked within 10 ps of their median at
SS. It is driven from that leaf's input net and placed at its group's centre, so that it sees the leaf's arrival,
and the released tree gains nine short stubs on its leaves' input nets. The new registers were first hung on the
released leaves themselves, at most five to a leaf: the leaves near the monitor were soon full, the registers
took leaves up to 200 um away, and their clock slew reached 153.9 ps at TT against 60 ps (run 020). At eight to a
leaf they were clocked up to 70 ps apart, and a branch of new leaves under one new buffer at the tree's third
level clocked them up to 80 ps apart, because that buffer fed leaves spread over the monitor. The clear register
hangs on the ``clk_axil`` leaf of its nearest neighbour.

The new registers are cut into four equal parts of one path, which visits every register of a leaf before the
next leaf, and each part goes between the two linked registers of one of the top's four chains nearest to it, so
the chains stay equal in length. The chain record is ``build/eco/turnaround/flow/scan_chains.tsv``.

Routing and repair
------------------

Repair buffers and sizes the new cells and nets alone, with every released cell and net held. Global routing only
adds the new nets' guides: with its usual rounds against overflow it moved released nets, whose wires the router
then laid anew. The router still moves sound wires to make way, and in a trial that took the partitions' clock
8 ps earlier through the trunk, so the released clock nets and the trunk's nets are held as special wiring while
it runs, and given back their wires after. A held net whose lower-layer wire lies over a new cell is left free.

Hold is mended at FF in each mode (``eco/turnaround/hold.tcl``), on the extraction read back, for paths that start
or end in the ECO's cells only, in up to three rounds, with a delay buffer ahead of each endpoint. The stage read
the new paths up to 18 ps better than sign-off did, so scan links keep 25 ps and functional paths 20 ps.
``eco/turnaround/finish.tcl`` then writes the netlist, the extraction of every corner and the GDS with the
released partition's.

Sign-off
--------

``signoff/niamey_turnaround.toml`` includes the top's locked limits unchanged. Its ``[frozen]`` table starts from
release 1.0's routed top and keeps pins, their order, the outline and the placement. Its targets are on the frozen
figures:

.. list-table:: ECO targets
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 1,900
     - 1,627 cells from the netlists (1,544 of the monitor, 38 tap inverters, 45 of the register file), and 15%
       for repair, scan-enable, clock and hold buffers
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - no released cell moves, goes or changes size
   * - ``nets_rerouted``
     - 3,400
     - one net for each new cell (at most 1,900), the 169 released nets joined by the edits, and the neighbours
       that the router moves to make way (about 1,150 in the development routes)

The figure ``nets_rerouted`` counts every net whose wiring differs from the start, the new cells' own nets
included. The first bound, 1,500, was derived for the released nets alone, and no ECO of this size could meet
it: run 020 gave 2,848 and run 021 2,604, of which 1,744 were the new cells' nets. The bound was derived again
after run 021, with the released part unchanged.

Equivalence compares the ECO's netlist with the patched top's synthesis, and the bench, coverage and mutants run on
the patched RTL. The project's own checks run on the ECO'd top with ``make eco-checks`` (*Niamey-SIC checks
beside sign-off*, section *Release 1.1 with the turnaround ECO*).

In run 022, on the ECO built from a clean checkout, the ECO'd top signed off with all nine goals met: 1,744 cells
added, none moved, removed or resized, and 2,604 nets rerouted, 1,744 of them the new cells' own and 860 released
nets. Setup is +3.4 ps at SS (+7.1 ps in release 1.0), hold +8.1 ps at FF (+4.9 ps), the clock slew 41.5 ps at a
monitor register, and the top's drop share 1.45% on ``VSS`` (1.43%). Every ``make eco-checks`` step passed.
