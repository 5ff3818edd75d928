Cost engine
-----------

The cost engine (``cdfa_cost_engine``) scores the frame's histogram set against the
four candidate sets. It contains ``SCORE_SLICES`` (S) score slices, S/4 for each
candidate, a sweep sequencer that reads the stores, and the sum and decision logic.
S is 8, 16 or 32.

Sweep
~~~~~

A sweep reads the 1,536 half rows of a table in the order row 0 half 0, row 0 half 1,
row 1 half 0 and so on. For each half row it reads the histogram set on port 2 of H0
or H1 and the same half row of C0 to C3 on port 1, all narrow. The read is issued in a
cycle in which all five requests are granted together. A store that grants alone
performs a read whose data is dropped, and the request is repeated.

A half row holds eight symbols, and each candidate has S/4 slices, so a half row takes
P = 32/S cycles. One read is issued every P cycles, and the sweep has 768 x 2 x P =
768 x 64 / S cycles of products: 1,536 at S = 32, 3,072 at S = 16 and 6,144 at S = 8.

One cycle after a half row is read it is cleared by a narrow write of zero on port 3 of
the same histogram store. Consecutive half rows lie in different macros, so the read of
a half row and the clear of the one before it never meet on a macro, and the sweep
never waits for its own clears. Clears wait in a queue of two entries. A read is issued
only while the queue has at most one entry, so a clear that is held by ports 0 or 1
stalls the sweep instead of being lost.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - i
     - Read issued to the five stores
   * - i + 1
     - Macros return the half row, registered in the stores; clear of the half row
   * - i + 2
     - Half row registered in the engine (half-row register)
   * - i + 3 to i + 2 + P
     - Products: the slices take one symbol each per cycle
   * - F + 1 to F + 5
     - Slice stages after the last product F: difference, cost, product, low sum, high sum
   * - F + 5
     - Partial totals summed per candidate, registered as ``totals``
   * - F + 6
     - Lowest total of the pairs (C0, C1) and (C2, C3)
   * - F + 7
     - Primary chosen
   * - F + 8
     - ``decision_valid``

The half-row register stands at the foot of the store channels and drives the slices
in the south band. It holds, for each candidate, the nine boundaries of the half row
(fl of symbol 8h and fh of every symbol of the half) and the eight counts. For half 0
the first boundary is 32768, and for half 1 it is ``icdf[7]``, which is taken from the
register's own last boundary of half 0, because the two halves of a row are read back
to back. The last boundary of half 1 is zero. Where P > 1, slice j of a candidate takes
symbol k x S/4 + j of the half row in cycle k of the P cycles.

Score slice
~~~~~~~~~~~

A slice (``cdfa_score_slice``) takes ``valid``, ``count[15:0]``, ``fl[15:0]`` and
``fh[15:0]`` in a cycle and adds ``count`` x cost to its 40-bit partial total.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic
   * - 1
     - ``diff`` (17 bits), count
     - ``fl - fh``
   * - 2
     - ``cost`` (8 bits), count
     - Leading one, fraction, table
   * - 3
     - ``product`` (24 bits)
     - 16 x 8 multiply
   * - 4
     - ``low`` (24 bits), ``carry``
     - 24-bit add of the product
   * - 5
     - ``high`` (16 bits)
     - Adds the carry of stage 4

A 40-bit add after the multiply does not fit in a cycle, so the total is kept as a
24-bit low part, which takes the product, and a 16-bit high part, which takes the
carry one cycle later. The partial total is ``{high, low}`` and is exact two cycles
after the last product has entered stage 4. The product is at most 65,535 x 255, below
2^24, so one carry a cycle is enough. ``clear`` zeroes the total and is given in the
cycle after ``sweep_start``.

The cost follows the Cost and decision section of the specification, with these two
decisions:

- The table is ``T[f] = round(16 log2(1 + f/16))``, that is 0, 1, 3, 4, 5, 6, 7, 8, 9,
  10, 11, 12, 13, 14, 15, 15 for f = 0 to 15. The cost then lies between 1 and 240
  for 1 <= ``diff`` <= 32767.
- A candidate row that is not monotone, or holds a boundary above 32768, can give a
  difference outside 0 to 32768. The difference is taken in 17 bits. A negative
  difference costs 255 as zero does, and a difference of 32768 or more costs 0.

Each slice runs on its own clock gate (``cdfa_clock_gate``), enabled from
``sweep_start`` until ``decision_valid`` and during ``rst``. The test enable is
``scan_en``.

Decision
~~~~~~~~

The S/4 partial totals of a candidate are added in one carry-save tree and a final
adder, and registered as ``totals[c]`` in cycle F + 5. The totals then hold until the
next sweep has finished. The choice takes two cycles: the lower total of C0 and C1
(C1 only if allowed) and of C2 and C3 (each only if allowed), then the lower of the
two, the lower index winning a tie. C0 is always allowed, whatever ``sweep_allowed[0]``
holds. ``decision_valid`` rises 8 cycles after the last product at every S, within the
specification's 16.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
     - Without stalls
   * - ``sweep_cycles[15:0]``
     - Cycles from the first product to the last, both counted
     - 768 x 64 / S
   * - ``sweep_latency[15:0]``
     - Cycles from the first read issued to the first product
     - 3
   * - ``decision_cycles[7:0]``
     - Cycles from the last product to ``decision_valid``
     - 8

All three are zeroed by ``sweep_start`` and hold their final values from the cycle of
``decision_valid``. A product is a cycle in which the slices take a symbol. A stall of
the reads adds its cycles to ``sweep_cycles``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - Core clock, reset, clock gate test enable
   * - ``sweep_start``, ``sweep_set``, ``sweep_allowed``
     - in
     - 1, 1, 4
     - Start a sweep of H(``sweep_set``), ignored while a sweep runs
   * - ``hist_read_valid``, ``hist_read_grant``
     - out, in
     - 2, 2
     - Port 2 of H0 and H1
   * - ``hist_read_row``, ``hist_read_halves``
     - out
     - 10, 2
     - Row and half of the read, shared by H0 and H1
   * - ``hist_read_data``
     - in
     - ``[1:0][127:0]``
     - ``rsp_data[127:0]`` of port 2 of H0 and H1
   * - ``hist_clear_valid``, ``hist_clear_grant``
     - out, in
     - 2, 2
     - Port 3 of H0 and H1, write of zero
   * - ``hist_clear_row``, ``hist_clear_halves``
     - out
     - 10, 2
     - Row and half of the clear
   * - ``cand_read_valid``, ``cand_read_grant``
     - out, in
     - 4, 4
     - Port 1 of C0 to C3
   * - ``cand_read_row``, ``cand_read_halves``
     - out
     - 10, 2
     - Row and half of the read
   * - ``cand_read_data``
     - in
     - ``[3:0][127:0]``
     - ``rsp_data[127:0]`` of port 1 of C0 to C3
   * - ``decision_valid``, ``decision_primary``
     - out
     - 1, 2
     - Pulse and the primary candidate
   * - ``totals``
     - out
     - ``[3:0][39:0]``
     - Total of each candidate, C0 in bits 39:0
   * - ``sweep_done``
     - out
     - 1
     - Pulse in the cycle after the last clear is written
   * - ``sweep_cycles``, ``sweep_latency``, ``decision_cycles``
     - out
     - 16, 16, 8
     - Counters of the last sweep

The store ports tie ``req_write`` to 0 on port 2 and to 1 on port 3 with zero write
data, and port 3 shares the store with port 2 of the same set.
