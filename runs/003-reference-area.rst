003: reference intake size and the join's catch-up
==================================================

The reference intake and join synthesized to 14,062 cells. The symbol waited in a
14-entry queue that covered a 19-cycle pipeline for P, e, the power code and the
reciprocal, and every stage carried the symbol along.

Now the symbol waits in the queue from intake and only P, e, the code and the reciprocal
pass the pipeline (14 cycles). The divider does two exact restoring steps a cycle and
keeps each symbol two cycles in a stage, the queue is 8 entries loaded through clock
gates, and each channel keeps one bit for its head position.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - Reference intake and join
     - 13,800
     - 7,508
   * - Register file
     - 1,807
     - 1,530
   * - Power store
     - 1,881
     - 1,490
   * - Top without the solver
     - 22,239
     - 15,266

The same round changed two behaviours. A member now times out on its own wait while the
reference holds a symbol, so two stalled members no longer hold the join. The cell ports
were paced at one transfer in two cycles, so a channel that fell behind discarded at the
reference's rate and never rejoined a reference without pauses. The partition's
``cell_tready`` now leaves room for the cell that the top's register passes after it
falls, the pacing is gone, and a discarding channel drops a cell a cycle. The top's unit
bench checks two channels timing out together and a rejoin with no reference pause, and
these checks fail on the old RTL.

Quick synthesis estimates before buffering still showed −101 ps in the symbol-square
stage and −97 ps in the interlock compare.
