009: the top's clock tree, routing and first GDS
================================================

The top was taken from placement through its clock tree, routing, fill and the GDS merge
for the first time, on the routed partition's views, in a series of short runs of the
clock and route stages, each judged before the next.

Clock tree
----------

The first tree (trunk, branches, four register roots by column, every clock gate's tree
built on its own) put the top's registers at 517 to 754 ps at SS (estimated) with setup
at -46 ps and 11,331 hold buffers. Two causes were found in the arrivals by root. The
tree builder does not balance a gated branch against a free one, so the solver's
clock-gated words arrived 100 to 200 ps after the plain registers, and a single strip
register beyond a partition on a column's root held that column's whole tree 100 ps late.
Gates got roots of their own, strips got their own roots fed across the partition, and
gates with fast branches got delay ahead of them:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at SS (estimate)
     - Setup at the clock stage
     - Hold buffers
   * - registers and gates on column roots
     - 517 to 754 ps
     - −46.4 ps
     - 11,331
   * - gates on roots of their own
     - 518 to 695 ps
     - −12.0 ps
     -
   * - strips on roots of their own
     - 521 to 667 ps
     - +6.2 ps
     -
   * - delay ahead of fast gates
     - 502 to 583 ps
     - +43.9 ps
     - 5,476

Routing
-------

The power store's SRAMs, turned in the spine, stopped the router (DRT-0073): 267 pins had
no access point, since each pin is a 24 nm square at the long edge under the macro's own
M4 blockage. They now stand upright in the west column. Ten north and south pins on M5
then shorted to the M5 supply stripes at the die's edge; on M3 four still met the stripes'
vias to the edge rows' rails, and the pins now keep clear of every stripe. The next route
had no router marker.

Extracted timing
----------------

The extraction read the clock slower than the clock stage's estimate: the tap at 260 ps
(230 estimated) and the column buffers at 384 to 397 ps (316 estimated), with every
register at 591 to 679 ps, 84 ps over the 595 ps limit; the spread by mean arrival
(88 ps) is within the 100 ps limit. A trunk with buffers 80 um apart was slower
(300 ps to the tap).

Setup at SS then missed on the cell inputs into the partitions (``cell_tvalid``, −15.5 to
−19.2 ps), where the port budget (376 ps), the partition's own requirement and the
uncertainty leave about 95 ps for the strip's path, and the new port buffer took 61 ps of
it. A scripted ECO on the routed database swaps the cells of every path within 10 ps of
failing to their SLVT twins, which keeps every wire: 133 cells, −20.9 to +2.1 ps in the
ECO's own session, which reads these paths about 6 ps better than sign-off.

Not done in this run: the top's hold at FF was read only by sign-off (run 010), and the
flow's multi-corner sessions read the port budgets' reference register differently from
sign-off's single-corner timing.
