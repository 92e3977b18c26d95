Niamey-SIC arithmetic
=====================

Every value on the reference path and in the channel partition is a two's complement integer, and every step
below is exact except where a rounding or a saturation is written. The Python model in ``model/`` implements
these formulas and is the reference for the testbench. The solver's own arithmetic, from the 80 statistics beats
to the 16 coefficients, is given in *Niamey-SIC Cholesky solver*.

Two operators are used throughout:

::

   round(v, s) = (v + 2^(s-1)) >>> s   for s >= 1,   round(v, 0) = v
   satN(v)     = min(2^(N-1) - 1, max(-(2^(N-1) - 1), v))

``round`` rounds half up with an arithmetic shift, and ``satN`` saturates symmetrically, so -2^(N-1) is never
produced by a saturation. Complex values are written (I, Q), and a complex product is formed exactly as
(ac - bd, ad + bc) before any rounding. A cell is index i = 256 s + k, with symbol s = 0 to 15 and subcarrier
k = 0 to 255.

Reference symbol
----------------

The reference symbol X = (xi, xq) arrives on ``txref_tdata`` with xi in bits 19:0 and xq in bits 39:20. The top
derives four values from it once and broadcasts them with X to every channel.

.. list-table:: Reference quantities
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - P
     - xi^2 + xq^2
     - 40-bit unsigned, at most 2^39
   * - e
     - position of the most significant one of P
     - 6-bit unsigned, 0 to 39
   * - Pn
     - P >> (e - 15) for e >= 15, else P << (15 - e)
     - 16-bit unsigned, 2^15 <= Pn < 2^16
   * - R
     - min(65535, floor(2^31 / Pn))
     - 16-bit unsigned
   * - p
     - min(255, P >> PWR_SHIFT)
     - 8-bit unsigned
   * - zero
     - P = 0
     - 1 bit

R is the mantissa of the reciprocal, 1/P = R 2^-(e+16) (1 + d). The truncation of P into Pn can only raise d, by
less than 1/Pn, and the floor can only lower it, by less than Pn 2^-31, so \|d\| < 2^-15. Only Pn = 2^15 saturates, where R = 65535 stands for 65536. When P = 0 the cell is
excluded, and R and e are not used. The power code p is stored for every cell of the CPI and is the regressor of
the third-order term in both the statistics and the subtraction, so the fit and the subtraction see the same
value. ``PWR_SHIFT`` is 0 to 63.

Division
--------

The received cell Y = (yi, yq) has yi in ``tdata[15:0]`` and yq in ``tdata[31:16]``, and ``tuser`` marks it as
overranged. Its quotient Z is formed from the product with the conjugate symbol:

::

   W = Y conj(X):   W_I = yi xi + yq xq,   W_Q = yq xi - yi xq
   Z_I = sat16(round(W_I R, e)),   Z_Q = sat16(round(W_Q R, e))

Z is (Y / X) 2^16 to within 0.5 LSB plus 2^-15 of its own value before saturation. A cell with ``tuser`` = 1 or
with P = 0 is excluded and coded Z = (-32768, 0). That code cannot arise from the saturation. An excluded cell adds
nothing to any statistic and its residual leaves as zero with ``tuser`` set.

Statistics
----------

After the CPI closes, each subcarrier k is summed over its 16 symbols, using only cells that are not excluded and
the power code p of each cell.

.. list-table:: Statistics per subcarrier
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - S0[k]
     - sum of Z
     - complex, 20-bit signed components
   * - S1[k]
     - sum of p Z
     - complex, 28-bit signed components
   * - Q0[k]
     - number of cells
     - 5-bit unsigned
   * - Q1[k]
     - sum of p
     - 12-bit unsigned
   * - Q2[k]
     - sum of p^2
     - 20-bit unsigned

Twiddle table
-------------

The twiddles are w^i = exp(j 2 pi i / 256) at a scale of 2^14, rounded half away from zero:

::

   TW[i] = (rnd(16384 cos(2 pi i / 256)), rnd(16384 sin(2 pi i / 256))),   i = 0 .. 255
   w^(kn) -> TW[(k n) mod 256]

Each component is a 16-bit signed value in -16384 to 16384, and its error against the exact value is at most
0.495 LSB. No entry is within 0.005 of a half, so the rounding rule is never exercised at a tie. The table has
TW[(i + 64) mod 256] = j TW[i] exactly, because cos(a + pi/2) = -sin(a), sin(a + pi/2) = cos(a) and rnd is odd.
The partition therefore needs only the entries i = 0 to 63 and derives the rest by swapping and negating
components.

Projection
----------

The five statistics are projected onto the eight taps n (and lags d) = 0 to 7. The definition is the exact sum
over all 256 subcarriers, rounded once:

::

   c1[n] = round(sum_k S0[k] TW[(k n) mod 256], 14)

c3[n] is formed from S1 in the same way, and g0[d], g1[d] and g2[d] from Q0, Q1 and Q2, whose imaginary parts are
zero. Each component of each result is rounded separately. Against the exact discrete Fourier transform of the
statistics, a result is wrong by at most 0.5 plus 2^-15 times the sum over k of \|S_I[k]\| + \|S_Q[k]\|.

The partition computes the same sum with a fold over the quarter bands. Since TW[((k + 64 m) n) mod 256] =
j^(mn) TW[(k n) mod 256], the sum regroups as

::

   F_n[k] = sum_{m=0..3} j^(m n) S[k + 64 m],   k = 0 .. 63
   sum_k S[k] TW[(k n) mod 256] = sum_{k=0..63} F_n[k] TW[(k n) mod 256]

The fold is exact because a power of j only swaps and negates components, and the single rounding is applied to
the same integer sum. F_n depends on n only through n mod 4. A group of four subcarriers needs 8 complex
multiply-accumulates for c1, 8 for c3 and 7 for each lag vector, 37 in all. Lag 0 needs no multiply, because
TW[0] = (16384, 0) makes g_q[0] the plain sum of Q_q.

Statistics stream
-----------------

The 40 complex results leave a partition as 80 beats of 40-bit signed values. Beat b carries quantity b / 16,
index (b mod 16) / 2 and component b mod 2 (integer division throughout).

.. list-table:: Beat order
   :header-rows: 1

   * - Beats
     - Quantity
     - Order within the quantity
   * - 0 to 15
     - c1[0..7]
     - c1[0].I, c1[0].Q, c1[1].I, ... c1[7].Q
   * - 16 to 31
     - c3[0..7]
     - likewise
   * - 32 to 47
     - g0[0..7]
     - likewise
   * - 48 to 63
     - g1[0..7]
     - likewise
   * - 64 to 79
     - g2[0..7]
     - likewise

Normal equations
----------------

The leakage model of a cell that is not excluded is

::

   Z[k, s] = H1[k] + p[k, s] H3[k],   H1[k] = sum_n a_n w^(-k n),   H3[k] = sum_n b_n w^(-k n)

Minimising the squared error over the cells that are not excluded gives the normal equations G u = c with
u = (a_0 .. a_7, b_0 .. b_7) and c = (c1[0..7], c3[0..7]). The 16 x 16 Hermitian matrix G is built from three
Toeplitz blocks:

::

   G = | T0  T1 |      T_q[i][j] = g_q[i - j],   g_q[-d] = conj(g_q[d])
       | T1  T2 |

In these units g0 counts cells, g1 and g2 carry one and two factors of p, c1 is in Z LSB and c3 in Z LSB times p,
so u comes out in true units: a_n in Z LSB and b_n in Z LSB per step of p. The twiddle scale and the shift of 14
cancel. The loading that the solver adds to the diagonal, and its scale, are defined in *Niamey-SIC Cholesky
solver*.

Coefficients
------------

The solver returns 16 coefficients on the coefficient bus, in index order a_0 to a_7 then b_0 to b_7.

.. list-table:: Coefficient formats
   :header-rows: 1

   * - Index
     - Coefficient
     - Format
     - Unit of one LSB
   * - 0 to 7
     - A_n (for a_n)
     - complex, 24-bit signed components
     - 2^-8 Z LSB
   * - 8 to 15
     - B_n (for b_n)
     - complex, 24-bit signed components
     - 2^-16 Z LSB per step of p

A failed solve returns 16 zero coefficients, so the residual of that channel equals Z.

Regenerator table
-----------------

The regenerator builds one table word per subcarrier, holding H1 in Z LSB and H3 in units of 2^-8 Z LSB:

::

   H1[k] = sat16(round(sum_n A_n conj(TW[(k n) mod 256]), 22))
   H3[k] = sat16(round(sum_n B_n conj(TW[(k n) mod 256]), 22))

The word of subcarrier k in the 256x64 table is H1.I in bits 15:0, H1.Q in 31:16, H3.I in 47:32 and H3.Q in
63:48. Against the exact sum, an entry of H1 is wrong by at most 0.5 plus 2^-23 times the sum over n of
\|A_n.I\| + \|A_n.Q\| before saturation, and an entry of H3 likewise with B_n.

The build folds in the other direction. With U_r[k] = sum over n = r and n = r + 4 of A_n conj(TW[(k n) mod 256])
for r = 0 to 3,

::

   sum_n A_n conj(TW[((k + 64 m) n) mod 256]) = sum_{r=0..3} (-j)^(m r) U_r[k],   m = 0 .. 3

so one group of four subcarriers takes 8 complex multiplies per order and the four entries follow by additions.
As in the projection, the rounding and the saturation are applied to the exact sum.

Residual
--------

::

   r_I = sat16(Z_I - H1_I[k] - round(p H3_I[k], 8)),   r_Q likewise

The residual of a cell that is not excluded leaves with ``tdata`` = {r_Q, r_I} and ``tuser`` = 0. An excluded cell
leaves with ``tdata`` = 0 and ``tuser`` = 1. ``tlast`` marks cell 4095.

Magnitudes and widths
---------------------

The bounds below are the largest magnitudes that legal inputs can produce. Every stored or transferred quantity
has the width given in the formats above, and every intermediate sum has at least the width given here. M is the
largest \|TW_I\| + \|TW_Q\|, which is 23,170 (at i = 32).

.. list-table:: Largest magnitudes
   :header-rows: 1

   * - Quantity
     - Bound
     - Derivation
     - Signed width
   * - P
     - 2^39
     - 2 (2^19)^2 at xi = xq = -2^19
     - 40 unsigned
   * - W_I, W_Q
     - 2^35
     - 2 x 2^15 x 2^19
     - 37
   * - W R
     - 2^51 - 2^35
     - 2^35 x 65,535, the rounding term adds at most 2^38
     - 52
   * - S0
     - 524,272
     - 16 x 32,767
     - 20
   * - S1
     - 133,689,360
     - 16 x 255 x 32,767, below 2^27
     - 28
   * - Q0, Q1, Q2
     - 16, 4,080, 1,040,400
     - 16 x 1, 16 x 255, 16 x 255^2, the last below 2^20
     - 5, 12, 20 unsigned
   * - Folded S0, S1
     - 2,097,088, 534,757,440
     - 4 x S0, 4 x S1
     - 22, 30
   * - Folded Q0, Q1, Q2
     - 64, 16,320, 4,161,600
     - 4 x Q
     - 8, 15, 23
   * - Projection sum for c1, c3
     - 3.11e12, 7.93e14
     - 256 x S x M
     - 43, 51
   * - Projection sum for g0, g1, g2
     - 9.49e7, 2.42e10, 6.17e12
     - 256 x Q x M
     - 28, 36, 44
   * - c1, c3
     - 189,802,848, 48,399,726,113
     - the sums shifted by 14
     - 29, 37
   * - g0, g1, g2
     - 5,793, 1,477,088, 376,657,313
     - the sums shifted by 14
     - 14, 22, 30
   * - Build partial U_r
     - 3.89e11
     - 2 x (2^23 - 1) x M
     - 40
   * - Build sum
     - 1.55e12
     - 8 x (2^23 - 1) x M
     - 42
   * - p H3
     - 8,355,585
     - 255 x 32,767
     - 24
   * - Residual before saturation
     - 98,173
     - 32,767 + 32,767 + 32,639
     - 18

Every beat of the statistics stream fits its 40 bits with three bits to spare (c3 needs 37). The table entries
and the residual can exceed 16 bits and are saturated.

Reference model
---------------

The model processes one CPI of one channel at a time. The residuals of channel c in CPI n depend only on that
channel's cells of CPI n, the reference symbols of CPI n, ``PWR_SHIFT`` and ``LOAD<c>``.

.. list-table:: Model files
   :header-rows: 1

   * - File
     - Contents
   * - ``model/reference.py``
     - P, e, R, p, the rounding and saturation operators
   * - ``model/channel.py``
     - division, statistics, projection (sum and fold), beats, table (sum and fold), residual
   * - ``model/niamey_model.py``
     - one CPI of every channel, with the solver of ``model/solver.py``
   * - ``model/selftest.py``
     - the checks against floating point (``python3 -m model.selftest``)
   * - ``model/gen_cases.py``
     - the testbench cases in ``tests/cases/`` (``python3 -m model.gen_cases``, with ``--check`` to compare the
       committed files)
   * - ``model/dump.py``
     - quotients, power codes, statistics and table words of one channel and CPI of a case
       (``python3 -m model.dump tests/cases/workload 3 2``)

The self-test checks the arithmetic against floating point and exits with 1 when a bound is missed. The fit is
checked on one CPI of synthetic leakage (eight taps in each order, H1 of 8,000 LSB and p H3 of 4,000 LSB at their
peaks, symbols of 16-QAM and 64-QAM over 18 dB of power, ``PWR_SHIFT`` = 25) against a floating-point
least-squares fit of the same quotients Z.

.. list-table:: Self-test results (with the solver's model)
   :header-rows: 1

   * - Check
     - Bound
     - Measured
   * - Reciprocal, all 32,768 mantissas and 20,000 random P
     - \|d\| < 2^-15 (3.05e-5)
     - 3.03e-5
   * - Division, 20,000 random X and Y
     - 0.5 LSB plus 2^-15 of \|Z\|
     - 0.494 LSB beyond the reciprocal's share
   * - Projection against the exact transform, four grids including the largest
     - 0.5 plus 2^-15 sum \|S\|
     - 0.5 plus 6% of the twiddle term
   * - Projection fold, table fold
     - equal to the sums
     - equal
   * - Table against the exact sum, 20 coefficient sets
     - 0.5 plus 2^-23 sum \|A\|
     - 0.5 plus 37% of the twiddle term
   * - Cancellation without noise
     - at least 60 dB
     - 66.1 dB (floating point 66.6 dB)
   * - Cancellation without noise, 3% of cells excluded
     - at least 60 dB
     - 65.0 dB (floating point 66.4 dB)
   * - Residual power added by the fixed-point path
     - 60 dB under the input, plus 0.2% of the floating-point residual
     - 70.8 dB under the input at most
   * - Coefficients against floating-point least squares
     - 1e-2 relative
     - 2.1e-3
   * - Noise of 20 LSB in Y
     - as above
     - 29.5 dB, equal to floating point
   * - Constant power, no loading
     - the pivot fails
     - fails, coefficients zero
   * - Constant power (p = 128), loading 4,096
     - solves, at least 50 dB
     - 73.6 dB
