002: solver size and timing
===========================

The first solver met its 700-cycle budget at 681 cycles and matched its model bit for
bit, but synthesized to 56,555 cells with a worst slack of −281 ps. Three paths failed:
the scaler's round and saturate after its variable shift, the store's read selection
over about 150 words into the multiply operands, and the operand selection into the
scaler's first multiply stage.

The cells went to storage. Each stored bit needed a flip-flop, an inverter for polarity
and a hold multiplexer, and two read ports each selected among all words. The fix kept
the arithmetic and changed the structure:

* every stored word loads through its own clock gate and holds the complement of its
  value, so the flip-flop's inverted output drives the readers directly;
* the store is read by row and then by word through a single port, and a pivot-row
  register replaces the second port;
* every rounding after a variable shift shifts first and adds the last bit shifted out;
* the accumulate sums its five terms at once, and conjugation moved into it;
* every multiply starts from registers and takes two partial products.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 56,555
     - 34,226
   * - Registers
     - 10,901
     - 10,737
   * - Area (um2)
     - 7,972
     - 5,914
   * - Worst slack at synthesis (ps)
     - −281
     - −46
   * - Cycles per solve
     - 681
     - 681

The aim of 25,000 cells was not reached. The multipliers and stored words take about
18,300 cells, and the 700-cycle budget needs both complex multiply-accumulate pipelines.
A three-multiply complex product, a carry-save multiplier and rotating store rows were
tried and were larger. The cases did not need regenerating, because the arithmetic is
unchanged. At placement the solver still held the top's worst paths (run 004).
