001: first synthesis of both levels
===================================

Both levels were synthesized at 941 ps with the SS libraries, registers kept with their
polarity and units kept as modules so that cells can be counted by unit. The partition
was synthesized alone at ``LANES`` = 2 and 3, the top with the partition as a black box.

.. list-table:: Partition cells by unit
   :header-rows: 1

   * - Unit
     - ``LANES`` = 2
   * - Projection lanes (two lanes 23,415)
     - 25,789
   * - Statistics pass
     - 12,501
   * - Division unit
     - 6,924
   * - Regenerator
     - 6,045
   * - Grid buffer
     - 1,721
   * - Input stage
     - 634
   * - Port registers
     - 940
   * - Total (13,443 registers)
     - 54,554

At ``LANES`` = 3 the partition has 63,246 cells, further from the planned 28,000 and over
the ceiling of 56,000, so ``LANES`` stays at 2. Both values are about twice the
estimate. The function holds about 13,400 register bits (two 2,128-bit sets of
statistics, 3,848 bits of lane accumulators, 768 of coefficients), and every scan-capable
flip-flop of the kit has only an inverted output, so a stored bit costs about two cells.
The estimate of 28,000 is corrected to this count. No function was cut.

.. list-table:: Top cells by unit (first synthesis)
   :header-rows: 1

   * - Unit
     - Cells
   * - Cholesky solver
     - 39,331
   * - Reference intake and join
     - 14,210
   * - Power store
     - 1,875
   * - Register file
     - 1,808
   * - Clamps (688)
     - 1,376
   * - Sequencer
     - 1,033
   * - Own registers and the rest
     - 2,290
   * - Total
     - 61,926

The top is far over its ceiling of 32,000 cells, which synthesis may exceed by half
(48,000, buffers and ties aside). The design review's R9 foresaw the solver's store and
pipelines as the risk. Runs 002 and 003 reduce the solver and the reference intake
without changing their function.

Worst slack before repair was −1,117 ps at the top, in the solver. Timing is judged at
placement (run 004).
