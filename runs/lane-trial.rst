Lane trial
==========

The range-coder lane (``cdfa_lane`` with ``cdfa_lane_cache``, ``cdfa_lane_coder`` and
``cdfa_lane_bytes``) was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with
the LVT and SLVT libraries, a 952 ps clock, 30 ps of setup uncertainty, 5% late
derate, and 285 ps (30% of the period) of input and output delay on every port but the
clock. No macro is inside the lane. Scan flops are not in. Synthesis gives two
figures: its estimate of the layout (wires, clock tree and the buffers that layout will
add), to which it sizes the netlist, and a path report with ideal clocks and wires by
fan-out alone, before any repair. Both are given below.

Runs
----

The first netlist met the clock by the estimate (3 ps to spare) but the path report
showed the ``rng`` loop 43 ps short. The loop took about 220 ps before its first full
adder, because the partial products of ``rng >> 8`` times ``b - c6`` were recoded in the
loop, then about 700 ps to the final carry, then the leading-zero count, the shift and a
hold and load multiplexer for the flush and for bubbles.

The changes that followed, in order:

1. ``b - c6`` is recoded into radix-4 digits in the slot stage, so the loop only selects
   and adds partial products.
2. The case ``b - c6 = 512`` adds ``2 rng`` instead of a product, which leaves five
   digits. A bubble codes as a first symbol with ``c6 = 0`` and a flush puts 65,536 in
   the offset, so ``rng`` has no multiplexer. The bytes stage reads the value queue
   through a head register. ``row mod 3`` is formed from base-4 digits instead of the
   package's multiply.
3. The hit of the head is compared a cycle ahead, so the forward loop starts from a
   register. The correction bit rides in the free low bit of the ``rng`` addend.
4. Tokens pass a stage register before the lookahead, so the 768-bit row lookup starts
   from a register.
5. A finished beat moves to the output buffer a cycle after it is packed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Estimate slack (ps)
     - Report slack (ps)
     - Worst path in the report
   * - first
     - 24,161
     - 4,398
     - 3
     - -43.1
     - ``rng`` loop
   * - 1
     - 23,922
     - 4,400
     - 5
     - -29.8
     - ``rng`` loop from a digit select
   * - 2
     - 24,113
     - 4,419
     - 1
     - -56.0
     - ``rng`` loop
   * - 3
     - 23,979
     - 4,427
     - 2
     - -42.6
     - ``tok_row`` to the row lookup
   * - 4
     - 24,242
     - 4,458
     - 3
     - -20.3
     - remaining run to the beat keep
   * - 5
     - 23,690
     - 4,468
     - 1.2
     - -36.6
     - ``rng`` loop from a digit select

The first run's input and output delays did not apply, because a line of the
constraints failed. Every later run has them.

The report slack moves between -20 ps and -56 ps from run to run, because synthesis sizes
each netlist to its own estimate and stops there. To see how much room the RTL leaves,
the last netlist's RTL was also synthesized with the clock tightened:

.. list-table::
   :header-rows: 1

   * - Clock (ps)
     - Cells
     - Area (um2)
     - Estimate slack (ps)
   * - 952
     - 23,690
     - 3,305
     - 1.2
   * - 880
     - 24,739
     - 3,416
     - 3
   * - 840
     - 25,078
     - 3,481
     - 5

At 840 ps the clock is still met by the estimate, with 6% more area, so the RTL leaves
at least 112 ps (12%) of the 952 ps period.

Final netlist
-------------

SLVT cells are 3,495 of 23,690 (14.8%). The estimate's worst path is the ``rng`` loop:

.. code-block:: text

   Path from u_coder.rng[12]$_DFF_P_/QN to u_coder.rng[10]$_DFF_P_/D:
     arrives at 899.451, is needed at 900.655, slack 1.204

The path report's worst path is the same loop, from a digit select:

.. code-block:: text

   Endpoint u_coder.rng[10]$_DFF_P_/D, slack -36.5639
   Startpoint u_coder.c_two[1]$_SDFF_PP0_/CLK, rising edge of clk
     64.5204    64.5204 v  3  u_coder.c_two[1]$_SDFF_PP0_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
     42.0428   106.5632 ^  9  _28189_/A -> Y (INVx1_ASAP7_75t_SL)
    936.4954   arrival at u_coder.rng[10]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
    899.9315   required

With the modules kept apart, the cache has 20,473 cells, the byte stage 2,566, the coder
1,296 and the lane's own logic 301. The cache's share is the eight ways of 231 bits with
three write sources each (adaptation, L read, context-store read), the victim copy into
the write-back queue, the hit selection and the 768 row bits. The plan counted
9,000 cells a lane, so the lane is about 2.6 times its plan.

Placement
---------

The final netlist was placed alone by the router, at 55% utilization on a square core of
5,984 um2, with the lane's constraints and wires estimated from placement. Timing-driven
global placement rebuffered some nets (3,475 um2 of cells against 3,305 um2 from
synthesis), and design repair changed nothing.

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 57.31

The worst placed path is the forward loop, from ``u_cache.way_valid[4]`` to
``u_cache.way_slot[4][8][14]``.

Function
--------

The lane's unit testbench passed in Verilator and in the four-state simulator: 78 tiles,
about 6,900 bytes, every byte equal to the testbench's reference, and the update tiles'
target rows equal to the reference's final rows. A run against a reference with a wrong
adaptation rate failed as it should (``tile 1 byte 4: 1b, expected 1f``).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate
   * - Eight rows over all banks
     - 1.0000
   * - Twelve rows of one bank
     - 0.98
   * - Sixteen rows over all banks
     - 0.97
   * - Tiles of 40 symbols, half the context store's grants
     - 0.73

Not run or not checked
----------------------

The clock tree, routing, scan insertion and hold were not run. The path report with
fan-out wires was never positive, and the margin rests on the synthesis estimate and on
placement. The input and output delays are an assumption for the lane alone, not a
budget of the top. Cell count is above plan, and clock gating of the ways was not
tried.

Size and timing rework
----------------------

The lane was 2.6 times its planned 9,000 cells, almost all of it in the cache, and the
path report was 36.6 ps short on the ``rng`` loop. The synthesis settings and
constraints are those of the runs above, with instantiated clock gates allowed.

Changes to the cache, in order:

1. Every way is on its own clock gate (enable ``rst`` or a write into the way, test
   enable ``scan_en``), and its data input is one AND-OR of the adapted row, the L data
   and the context-store data, so the hold and priority multiplexers went. The
   adaptation uses one shifter and one adder a boundary.
2. The write-back queue holds one row instead of two, on a gated clock, and its write is
   offered at once. A dirty victim now waits until the eviction stage and the queue are
   empty.
3. The 768 row bits are in 24 clock-gated groups of 32.
4. The victim's row is copied into the queue through the issue stage's row select, which
   takes that cycle from issue, instead of through a second 8-to-1 select.
5. The row select takes its ways from a register loaded with the next head's tag match
   (or the victim), so the forward path no longer passes the ``way_valid`` AND.

In the coder the top bit of ``rng``, which a normalized value always has set, is a
constant in the partial products, and the normalization shifts in four steps, each
testing the value that the step before left, instead of a leading-zero count followed
by a shift.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Report slack (ps)
     - Worst path in the report
   * - before
     - 23,690
     - 4,468
     - -36.6
     - ``rng`` loop
   * - 1 and 2
     - 19,369
     - 4,222
     - -52.5
     - kept apart, the cache at 15,072
   * - 1 to 4
     - 17,675
     - 4,219
     - -32.0
     - ``rng`` loop, then ``way_valid`` to a way
   * - 1 to 5, coder
     - 17,016
     - 4,219
     - -24.7
     - coder ``cnt`` to the value queue, then ``read_way`` to a way

With the modules kept apart the final RTL gives 17,655 cells: the cache 13,515, the byte
stage 2,582, the coder 1,225 and the lane's own logic 300. The estimate's worst path is
``way_tag`` to ``look_known`` with 4.1 ps to spare.

.. code-block:: text

   Endpoint u_bytes.value_q[5][7]$_DFF_P_/D, slack -24.7497, from u_coder.cnt[1]$_SDFF_PP1_/CLK
   Endpoint u_cache.g_way[4].slot[7][14]$_DFF_P_/D, slack -18.6198, from u_cache.read_way[7]$_DFF_P_/CLK

Cache variants synthesized alone, to size what is left:

.. list-table::
   :header-rows: 1

   * - Cache
     - Cells
   * - Changes 1 and 2
     - 15,008
   * - Six ways
     - 13,092
   * - Without the 768 row bits
     - 12,096
   * - Changes 1 to 3
     - 14,673
   * - Changes 1 to 3, six ways
     - 12,215
   * - Changes 1 to 4
     - 13,494

The unit testbench passes in Verilator and in the four-state simulator with the kit's
clock-gate model. The full-rate figure is 1.0000 in both, and the bad-reference run
fails in both (``tile 1 byte 4: 1b, expected 1f`` in Verilator, ``tile 1 byte 4: ee,
expected a6`` in the simulator, whose random traffic differs). The rates with dirty evictions fell:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Before
     - After (Verilator)
     - After (simulator)
   * - Eight rows over all banks
     - 1.0000
     - 1.0000
     - 1.0000
   * - Twelve rows of one bank
     - 0.98
     - 0.74
     - 0.76
   * - Sixteen rows over all banks
     - 0.97
     - 0.67
     - 0.66
   * - Tiles of 40 symbols, half the context store's grants
     - 0.73
     - 0.74
     - 0.74

The lane is still above the 14,000 cells that the block's budget allows it. Flip-flops
cost two cells each here (every ``DFFHQN`` output but a few takes an inverter), so the
eight ways and the row bits alone are about 5,200 cells. Six ways would save about
1,900 more but lose the full rate on eight rows. The path report is still negative
(-24.7 ps) and its worst path moves between the coder, the byte stage and the way
write from run to run, because synthesis sizes to its estimate. Placement, equivalence
checking and the top-level testbench were not run on this RTL.
