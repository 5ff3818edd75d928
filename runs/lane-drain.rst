Lane drain
==========

The update tile's drain now runs behind the next tile (commit ``e72c80f``), for the
failing goal ``bench_lane_rate`` of sign-off 4 (workload 0.9966 against at least 1.0).
The cause was the drain, 40 of the 53 lost token-cycles (Lane rates 2), and the change
is the one simulated in Lane rates 3 with two fixes that a reading of it against the
specification showed to be needed.

Faults found before the change entered the RTL
----------------------------------------------

The change let the lane go idle in the cycle after the context store's lane slot took
its last target write, one cycle earlier than before. When the update tile was lane 0's
last tile and its drain wrote row 0 last, frame control started the refresh copy in the
cycle in which the store granted that write, and the copy sampled row 0's touched bit
before the write set it. Row 0 was then copied from the primary over the update tile's
row and saved. Of sixteen cases that put row 0 at each place of the drain order, the
change failed exactly the two in which row 0 went last::

    BENCH ERROR: context memory set 2 row 0 slot 0 is 0x1b60, expected 0x1624

``idle`` now counts a target write as outstanding for two cycles after its grant, which
also covers a cycle that a load of a third context can take ahead of the lane slot. The
case is the new bench run ``drain_race``.

With the same tile number twice in a row as the update tile, which the cases exclude,
the second tile's dirty ways joined the first tile's drain, which goes by way index, so
the first tile's older copy of a shared row could land last. A tile that is the update
tile now opens only after the drain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (``6289bd2``)
     - Change without the fixes
     - Design (``e72c80f``)
   * - Bench run workload, ``lane_rate``
     - 0.9966, fails the floor of 1.0
     - 1.0000
     - 1.0000
   * - Bench run drain_race
     - passes
     - fails (saved row 0)
     - passes
   * - Other nine bench runs
     - pass
     - pass
     - pass
   * - Unit bench phase update drain, next tile's 60 tokens taken in
     - 70 to 79 cycles against 60, fails
     - 60 to 61 cycles
     - 60 to 61 cycles
   * - Unit bench phase repeated update
     - passes
     - fails (four target rows)
     - passes
   * - Unit bench, seeds 1 to 3
     - fails (update drain)
     - fails (repeated update)
     - passes

The unit bench's other figures with the design, seed 1: full rate 1.0000, one bank
0.9803, sixteen rows 0.9047, rotation 0.5000, first touches 0.9697. The stall run reads
0.6652, as before.

On the design, the sign-off command's design, bench and coverage checks passed (run of
``--only design,bench,coverage,mutants,rtl``), the final netlist of a layout of the new
RTL was equivalent to the synthesized netlist and that to the RTL, and the four-state
reset check passed (2,000 ``clk`` and 190 ``pclk`` samples, no unknown control output).

The eleven top-level runs, ``drain_race`` among them, also passed in the four-state
simulator with seed 1 (workload ``lane_rate`` 1.0000 there too). Not run: seeds past 3
of the unit bench.
