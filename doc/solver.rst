Niamey-SIC Cholesky solver
==========================

The solver takes one channel at a time. It reads the channel's 80 statistics beats, forms the 16 x 16 Hermitian
matrix G = [[T0, T1], [T1, T2]] and the right-hand side c = [c1; c3], adds the channel's loading to the diagonal,
factors the matrix with c appended as a 17th row, solves by back substitution and returns 16 complex coefficients
on the coefficient bus. Every step below is bit-exact. ``model/solver.py`` implements it (``solve(beats, load)``),
and the RTL (``rtl/top/niamey_solver*.sv``) matches the model on every bit. ``round`` and ``satN`` are the
operators of *Niamey-SIC arithmetic*, and msb(v) is the position of the most significant one of v (-1 for v = 0).

Number format
-------------

The solver works in fixed point after a diagonal power-of-two scaling (equilibration). G is replaced by
G' = D G D with D = diag(2^-h_i), where h is one exponent for the a block (rows 0 to 7) and one for the b block
(rows 8 to 15), chosen so that every diagonal entry of G' lies in [1/4, 1]. The right-hand side gets a third
exponent of its own. After this scaling every entry of the factor is at most 1 in magnitude whatever the channel's
power spread, so plain fixed point has the accuracy of floating point for the factor while the multiply-accumulate
loop stays an integer adder. Fixed point was chosen over a small floating-point format for that reason, because
the b block scales like p and p^2 and is brought to the a block's range by its own exponent.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - factor entry L_ij, right-hand side row, solution
     - 18-bit signed components, saturated with sat18
     - 2^-16
   * - accumulator
     - 41-bit signed components, exact
     - 2^-32
   * - stored input (lag or right-hand side component)
     - 18-bit signed mantissa m and 5-bit unsigned exponent x, value m 2^x
     - 1 (beat units)
   * - reciprocal square root r_j
     - 18-bit unsigned mantissa RM and exponent e (3 to 12), r = RM 2^(-8-e)
     -
   * - h_a, h_c
     - 5-bit unsigned, 1 to 21
     -
   * - h_r
     - 7-bit signed
     -

Inputs
------

Beat b carries quantity b/16 (0 c1, 1 c3, 2 g0, 3 g1, 4 g2), index n = (b mod 16)/2, and the real part for even b,
the imaginary part for odd b. Each component v is kept as a mantissa and an exponent.

* Exponent of a value: x(v) = max(0, msb(\|v\|') - 15), where \|v\|' = v for v >= 0 and -v - 1 otherwise.
* A right-hand side component (beats 0 to 31) keeps its own exponent: x = x(v), m = round(v, x), which fits in
  18 bits without saturation.
* Each lag block g_q takes one block exponent from its real lag-0 value v0, because \|g_q[d]\| never exceeds
  g_q[0] when the Q values are not negative. For q = 0 and q = 2, v0 = g_q[0] + LOAD (the loading, LOAD<c> as a
  24-bit unsigned integer in the units of G), and for q = 1, v0 = g1[0]. Then x_q = x(v0) and every component of the
  block is stored as sat18(round(v, x_q)).
* The imaginary parts of g0[0], g1[0] and g2[0] (beats 33, 49 and 65) are ignored and taken as 0.

So the loading is added exactly, in integers, to all 16 diagonal entries before any rounding.

Scaling
-------

Let DA = g0[0] + LOAD and DC = g2[0] + LOAD (41-bit). If either is zero or negative the solve fails at once. Else

::

   h_a = floor(msb(DA) / 2) + 1        h_c = floor(msb(DC) / 2) + 1        h_i = h_a (i < 8), h_c (8 <= i < 16)

For each right-hand side component with mantissa m and exponent x in block j (h_a for c1, h_c for c3) its extent is
x + msb(\|m\|') + 1. With T the largest of (extent - h_j) over all 32 components,

::

   h_r = T + 2

The margin of two bits leaves room for the growth of the solution over the right-hand side. A solution component
that still exceeds the format saturates, which can only happen when the returned coefficient saturates too or the
matrix is close to singular.

Each entry (i, j), i >= j, of the lower triangle of the augmented 17 x 16 matrix enters the accumulator as

::

   init_ij = sat39(round(m, -s))  with  s = x + 32 - h_i - h_j  (m << s for s >= 0)

where (m, x) is the stored value and h_16 = h_r.

.. list-table:: Entry sources (lower triangle)
   :header-rows: 1

   * - Rows i, columns j
     - Stored value
   * - i, j < 8
     - g0[i - j]
   * - i, j >= 8
     - g2[i - j]
   * - i >= 8, j < 8, d = i - 8 - j
     - g1[d] for d >= 0, conj(g1[-d]) for d < 0
   * - i = 16
     - conj(c_j), c = [c1; c3], each component with its own exponent
   * - i = j
     - imaginary part 0

conj() negates the stored imaginary mantissa before the rounding.

Factorisation
-------------

The augmented matrix is factored column by column, j = 0 to 15, with rows i = j to 16. Row 16 yields conj(y),
where L y = c'' is the forward substitution.

::

   acc_ij = init_ij - sum_{k<j} L_ik conj(L_jk)          (exact, 41 bits)
   d_j    = Re(acc_jj)
   L_ij   = sat18(round(sat26(round(acc_ij, e_j + 1)) * RM_j, 23))     for i > j, each component

The pivot fails when d_j < 2^20, which is 2^-12 of the scaled diagonal. A pivot that is negative, zero, or below
that floor (where the 18-bit factor no longer carries a meaningful result) ends the solve with a failure.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For d = d_j the exponent and the 16-bit fraction are

::

   e = floor(msb(d) / 2) - 7           F = d >> 2e           (F in [2^14, 2^16))

The seed comes from a table indexed by t = F >> 8 (64 to 255):

::

   Y0[t] = (isqrt(floor(2^31 / (2t + 1))) + 1) >> 1

which is 2^14 / sqrt(t + 1/2) rounded to the nearest integer (1,025 to 2,040). ``python3 model/solver.py
--seed-table`` writes the table as ``rtl/top/niamey_solver_seed.sv``, with Y0^2 beside each seed. One Newton step
y1 = y0 (3 - f y0^2) / 2 follows:

::

   P  = round(F * Y0^2, 18)
   E  = 3 * 2^18 - P
   RM = round(Y0 * E, 13)

so that r_j = 1 / sqrt(d_j 2^-32) is RM 2^(-8-e). The relative error of r_j, set by the 8-bit table index, is below
3.5e-5 over the whole pivot range (3.42e-5 at F = 16,501, where the bits of d below F are truncated).

The hardware computes the same RM with two short multiplies. With F = 256 t + f and a third table column
D[t] = 2^28 - t Y0^2 (311,200 to 2,158,016), F Y0^2 = 2^36 - 256 D + f Y0^2, and since 2^36 and Y0 2^19 are
multiples of the rounding steps,

::

   q  = round(f * Y0^2 - 256 * D, 18)         (q = P - 2^18, from -2,107 to 2,009)
   RM = round((Y0 << 19) - Y0 * q, 13)

``python3 model/solver.py --root-check`` compares this form with the Newton step above for all 49,152 fractions and
fails (exit 1) on any difference. ``--corrupt`` changes one table entry and shows it failing.

Back substitution
-----------------

With s_i = L_16,i (i = 0 to 15) the conjugated system L^T v = s is solved from the last row up, and u'' = conj(v):

::

   for j = 15 down to 0:
       v_j = sat18(round(s_j * RM_j, 8 + e_j))                        each component
       s_i = sat18(round((s_i << 16) - L_ji v_j, 16))   for i < j     complex product L_ji v_j, not conjugated

Each s_i is updated in that order of j, and rounded at every update.

Returned coefficients
---------------------

The true solution is u_n = u''_n 2^(h_r - h_n - 16). The returned components, a_n in units of 2^-8 Z-LSB and b_n in
units of 2^-16 Z-LSB, are

::

   shift = h_r - h_a - 8   (n = 0..7, a_n)        shift = h_r - h_c   (n = 8..15, b_(n-8))
   re = sat24(round(v_re, -shift)),  im = sat24(round(-v_im, -shift))     (v << shift for shift >= 0)

A failed solve (a diagonal DA or DC that is not positive, or a pivot below 2^20) returns 16 zero coefficients and
asserts ``fail`` with ``done``.

Accuracy
--------

``python3 model/solver.py --selftest`` builds random least-squares problems (8 leakage taps of both orders, random
power codes, 0 to 20% excluded cells), forms their statistics and beats with the projection formulas, solves them
with the model and with a floating-point elimination of the same G and c, and fails (exit 1) when the relative
error of the 16 coefficients, as a vector norm, exceeds 3e-3. Typical errors are 3e-4 to 9e-4, set by the 18-bit
words. ``--corrupt`` perturbs one lag after the fixed-point solve and shows the check failing.

Hardware
--------

.. list-table:: Solver ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``start``
     - in
     - 1
     - pulse while ``busy`` is low: solve the channel ``chan`` with loading ``load`` (both taken with ``start``)
   * - ``chan``, ``load``
     - in
     - 3, 24
     -
   * - ``busy``
     - out
     - 1
     - from the cycle after ``start`` until ``done``
   * - ``stat_req``
     - out
     - 1
     - one pulse in the cycle after ``start``
   * - ``stat_valid``, ``stat_data``
     - in
     - 1, 40
     - the 80 beats in order (gaps are allowed)
   * - ``coef_valid``, ``coef_index``, ``coef_re``, ``coef_im``
     - out
     - 1, 4, 24, 24
     - the 16 coefficients in index order, one per cycle
   * - ``done``, ``fail``
     - out
     - 1
     - pulse in the cycle after the last coefficient, ``fail`` with it on a failed solve
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, the test enable of every clock gate in the solver (0 in functional mode)

The ``chan`` input is taken for the bus's channel tag, which the top drives from the same sequencer state, so
the solver itself does not use it.

The solver contains these units:

* ``niamey_solver_inputs``: normalises each beat in two stages, keeps the 24 lags and 16 right-hand side values
  (1,546 bits, the imaginary parts of the three lag-0 values are not kept), computes h_a, h_c and h_r, and forms
  init_ij three cycles after its address (address register, selection and shift amount, placement).
* ``niamey_solver_store``: the factor store. Row r (1 to 16) holds entries 0 to r - 1 in ceil(r/2) words of two
  complex entries, 136 half words in all. Its one read port is addressed by row and word, and selects first among
  the rows and then among the eight words. Its write port has an enable per half.
* ``niamey_solver_word``: one clock-gated register word, used by the store, the pivot row, the inputs and the
  scaler's queue and roots.
* ``niamey_solver_mac``: two complex multiply-accumulate pipelines that take one word from the store and one from
  the pivot row, so a dot product of j terms takes ceil(j/2) cycles. Issue to result is four cycles (operand
  registers, partial products, complex products, accumulate). The second stage sums the eight partial products of
  each complex product into one real and one imaginary part, with the signs of a product by a conjugate in the
  factorisation and without them in the substitution. The accumulate then adds three terms, the initial value or
  the running sum and the two complex products, and its select is registered in four copies. In back
  substitution the same multipliers update two entries of s per cycle and write them back into the pivot row
  from the accumulate's stage. The updated entry that the step passes on goes to the scaler in the same cycle (or
  L_16,15 from the pivot row, which starts the substitution).
* ``niamey_solver_rsqrt``: pivot check and normalisation, the seed table (Y0, Y0^2 and D), f Y0^2 in two stages
  giving q, and Y0 q in two stages giving RM, six cycles from pivot to RM.
* ``niamey_solver_scale``: rounds each finished column entry with its column's e into a register (each part has
  its own copy of e), queues up to eight of them until RM arrives, multiplies by RM in two stages and writes the
  store. It also forms each v_j. Its operand registers are loaded a cycle ahead with the head of the queue and
  the root that it needs, or with the entry and root of the next substitution step, so the multipliers start
  from registers alone.
* ``niamey_solver_multiply``: every multiply, as two partial products (three in the scaler) in the first stage and
  their sum in the second, or the partial products alone for a user that sums them with others (the accumulate
  and the reciprocal square root).

The pivot row is a register of eight words beside the store. The diagonal issue of column j reads row j through
the store's port, for both operands, and writes it into the pivot row, where the column's other rows find it. The
issue of row 16 in column 15 leaves s (L_16,0 to L_16,14) there, and L_16,15 joins it from the scaler. The back
substitution then updates s in the pivot row, and writes each v_j into row 16 of the store, which it no longer
needs. The coefficients are read from there. RM is below 2^17 over the whole pivot range (131,069 at most), so
the roots are kept in 17 bits.

Every stored word sits behind its own instance of the clock gate (``niamey_clock_gate``), so its registers need no
enable multiplexer. The word's registers hold the complement of the value, because every register of the library
that can take scan has an inverted output only. The operand and product registers of the multipliers hold the
complement for the same reason. Every gate's test enable is the ``scan_en`` input, so that the flops behind a
closed gate shift.

Every rounding by a variable shift (the prescale by e, the scale by RM, the placement of initial values and the
returned coefficients) shifts first and then adds the last bit shifted out. This gives the same result as adding
half before the shift, with the carry over 20 to 27 bits instead of the whole word.

The schedule starts column 0 once h_r is known (after beat 65), while the last lags still arrive, and holds
columns 8 to 15 until all 80 beats are in. Within a column the diagonal is issued first, then rows j+1 to 16, so the
pivot's reciprocal square root runs while the other rows accumulate. A row is issued only when its entry of the
previous column has been written, and only while the queue has room. The pivot loop (diagonal, root, first scaled
entry of the next row) takes ceil(j/2) + 13 cycles, so it bounds only the first three and the last two columns.
Back substitution takes seven cycles a step: the entry s_(j-1) is updated first and passed straight to the scaler.

.. list-table:: Measured cycles, from ``start`` to the last coefficient (beats starting four cycles after ``stat_req``)
   :header-rows: 1

   * - Case
     - Cycles
   * - any solve that succeeds
     - 675
   * - all_excluded (fails at the diagonal)
     - 107
   * - constant_power_unloaded (fails at pivot 8)
     - 320
   * - bound
     - 700

Size and timing
---------------

A synthesis of ``niamey_solver`` alone gives the figures below: SS libraries of the three threshold flavours,
registers kept with their polarity as in the team's synthesis settings, units kept as modules, a 941 ps clock with
30 ps of uncertainty and 5% derates, 200 ps at the ports. Worst slack is before any layout repair, with wires by
fan-out alone. Each range covers three orderings of the build.

.. list-table:: Synthesis of the solver
   :header-rows: 1

   * - Figure
     - 681-cycle RTL
     - Now
     - 681-cycle RTL, aimed at 90% of the period
     - Now, aimed at 90% of the period
   * - cells
     - 34,501 to 34,977
     - 34,211 to 34,434
     - 35,202
     - 35,030
   * - registers
     - 10,737
     - 10,432
     - 10,737
     - 10,432
   * - cell area
     - 5,931 to 5,975 um^2
     - 5,841 to 5,848 um^2
     - 6,003 um^2
     - 5,915 um^2
   * - worst slack
     - -54 to -62 ps
     - -56 to -82 ps
     - +22 ps
     - +34 ps

Synthesis stops improving a path once its own estimate of the layout meets the clock (1 to 8 ps to spare here),
so at the team's aim the slack before repair stays negative whatever the RTL, and every stage ends near the
period. Aimed at 90% of the period, the worst path of the 681-cycle RTL was the seed square into the 17 x 23
estimate multiply (+22 ps). The worst path now is the prescale of a column entry (+34 ps), then the scaler's
multipliers (+49 ps), the partial products of the accumulate (+51 ps) and the accumulate itself (+77 ps). The
three paths that limited the top's placement no longer exist in their old form: the scaler's multipliers start
from registers with no multiplexer whose select decodes the solver's state, the accumulate adds three terms
instead of five, and the estimate multiplies an 8-bit fraction instead of a 16-bit one. The solver alone, placed
in a strip as tall as the spine with scan flops and repaired, meets the clock with either RTL (+15 ps before,
+26 ps now, with placement parasitics and ideal clocks), so it does not show the losses of the top's placement.

.. list-table:: Cells by unit (one ordering of the build)
   :header-rows: 1

   * - Unit
     - Cells
   * - accumulate: partial products of eight 18 x 18 multiplies
     - 5,072
   * - accumulate: complex sums, accumulate, update and operand registers
     - 4,992
   * - store words and their clock gates
     - 5,202
   * - read selection, schedule, pivot row, substitution and returned coefficients
     - 5,762
   * - inputs, with 1,699 cells of stored words
     - 5,349
   * - scaler, with two 18 x 26 multiplies (2,382) and the queue and root words (856)
     - 5,588
   * - reciprocal square root, with its two multiplies (710), table and normalisation
     - 2,450

The solver is still above the share of about 25,000 cells that the top's ceiling leaves it. The multipliers and
the stored words alone take some 16,400 cells, and neither shrinks at these word widths: the cycle bound needs
two complex multiply-accumulates a cycle (one would need about 800 cycles of issue alone), and the factor and
the lags are needed until the end. A count near 25,000 therefore needs one of these changes:

* a planned share for the solver of about 34,000 cells, so that the top's count is corrected as the plan foresees;
* narrower words, at the cost of accuracy: 16-bit factor words would take an estimated 3,500 cells off (scaled from
  the widths, not synthesized), but four times the rounding error brings the typical error near the self-test
  bound;
* a further cut of the read selection, for example rows that rotate so that the port selects among 17 row heads
  instead of 136 half words (an estimated 2,000 cells).

A three-multiply form of the complex product was tried and came out about 500 cells larger, because of its
pre-adders and wider operands.

Verification
------------

``tb/unit/solver/niamey_solver_tb.sv`` drives ``niamey_solver`` with the cases that ``model/solver_cases.py`` writes
to ``tests/cases/solver/`` (load, beats, expected coefficients and failure flag). It checks every coefficient
bit-exactly, the index order, the failure flag, ``busy`` and the cycle bound, and repeats a case back to back.
Beside the solver it drives a second ``niamey_solver_rsqrt`` with every fraction F (pivots F 2^6) and compares
each RM with the Newton step, computed from the seed formula without the table. It passes in Verilator and in the simulator, also from random start states of the solver's registers. The gated
words are simulated with the model of the library's clock gate in ``rtl/lib/sim``. Both read the file list
``tb/unit/solver/files.f`` from the top of the checkout, because the case paths are relative to it. Verilator needs
``--timing --assert --timescale 1ns/1ps``, since only the testbench gives a time unit and the solver's assertions
(the order of the substitution, the column of the held v_j, the substitution entry loaded a cycle ahead, the
range of q and the range of RM) are to be checked.

.. list-table:: Solver cases
   :header-rows: 1

   * - Case
     - Loading
     - Result
   * - well_conditioned, excluded_cells (20% excluded), strong_leakage, weak_leakage
     - 1, 16, 0, 4
     - solved
   * - all_excluded (A = 0)
     - 0
     - fails (DA = 0)
   * - constant_power_unloaded (p = 200, so B = pA and C = p^2 A)
     - 0
     - fails (pivot 8 below 2^20)
   * - constant_power_loaded, constant_power_heavy
     - 64, 100,000
     - solved
