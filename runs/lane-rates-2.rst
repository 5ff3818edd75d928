Lane rates 2
============

Simulation runs on the frozen RTL (commit ``6289bd2``) to find where the lanes lose
cycles in the stall case's frame 5, a rotation of sixteen rows that read 0.52 against the
0.76 in the lane description, and in the workload, which reads 0.9966 against the goal
of 1.0. The lane's unit testbench gained a rotation class in this work. The cycle
classification came from a scratch monitor bound into each ``cdfa_lane_cache`` and
``cdfa_replay_in`` of a Verilator build of the top-level bench, outside the repository.
The bench's figures with the monitor were unchanged (stall 0.6652, workload 0.9966, both
pass). The monitor was seen to report grant waits (740 cycles on the L store, 28 on the
context store) on one run with the stores' grants starved, and its value-queue cause
never fired.

Cause of 0.52
-------------

The 0.76 came from a different traffic class. The unit testbench's "sixteen rows" class
draws every token's row at random from the sixteen, and it reads 0.7631 on the RTL of
commit ``36e96d7``, as the description's table gave. A rotation takes the rows in turn,
which a cache of eight ways can never hold.

.. list-table::
   :header-rows: 1

   * - Traffic, ideal stores unless named
     - ``6289bd2``
     - ``36e96d7``
   * - Random reuse of sixteen rows (the unit class)
     - 0.8922
     - 0.7631
   * - Rotation of sixteen rows, window after the first touches
     - 0.4995
     - 0.3826
   * - Frame 5's own 480 tokens, whole tile
     - 0.5106
     - 0.4490
   * - Frame 5 at the top level, design's stores
     - 0.5217 (480 of 920 cycles)
     - not run

In frame 5 the row cache missed on 325 of 480 tokens, and 317 of the victims were dirty.
A dirty victim is allowed only when the eviction stage and the one-row write-back queue
are both empty, which permits one every three cycles: 317 x 3 = 951 cycles against the
tile's 970. The allocation stage waited for that room in 625 of 968 cycles. Seen from the
issue stage's head, 456 of the 490 cycles without a symbol waited on L read data, because
the reads could be issued only one or two cycles ahead of need. The ideal replacement
misses on 263 of the 480 tokens, so at this write-back pace no victim rule can pass
480 / (3 x 263) = 0.61.

Cause of 0.9966
---------------

The workload lost 53 token-cycles, from 27 refused replay beats, and lane 0's full queue
held each of them. The records Rates 1 and Placement 4 named first touches as
the remaining loss. That does not hold: most first touches are hidden by the lookahead
and the queues.

.. list-table::
   :header-rows: 1

   * - Cause of the refused beat
     - Beats
     - Token-cycles
   * - Update tile's drain at the end of frames 2 and 4, about 15 cycles each
     - 20
     - 40
   * - First touches of the tile that opens after a drain
     - 4
     - 8
   * - Tile close
     - 2
     - 4
   * - Flush
     - 1
     - 1

Each refused beat was matched to a stall of lane 0 five cycles earlier, the queue's
return delay. That match is a heuristic, and all 27 beats found one.

Changes tried on scratch copies
-------------------------------

These changes to ``cdfa_lane_cache`` were simulated in Verilator on copies of the RTL
and are not part of the design. None was synthesized, timed, or run in the four-state
simulator or an equivalence check.

.. list-table::
   :header-rows: 1

   * - Change
     - Frame 5
     - Stall case
     - Workload
   * - None (frozen RTL)
     - 0.5217
     - 0.6652
     - 0.9966
   * - Victim needed only behind the pick: the one used farthest ahead, for picks within
       six entries of the head
     - 0.5769
     - 0.6772
     - 0.9966
   * - Update tile: write back dirty ways that no entry needs once its end token is in
       the lookahead, and pace the drain on the write-back queue's pop
     - 0.5217
     - 0.6652
     - 0.9995
   * - Room for every dirty victim on the queue's pop
     - not read
     - 0.6482
     - 0.9994

Every listed variant but the last passes the ten bench runs; the last fails the stall
floor. Faster write-back alone gave the freed slots to evicting rows that had been read
but not yet used (717 allocations instead of 325 in frame 5). The drain change leaves 7
lost token-cycles, at tile close and flush. Sixteen ways reach 1.0 on the unit rotation,
but double the cache's 1,850 flops a lane, which the frozen outline does not hold.

Result
------

The RTL stays frozen, and the lane rate stays open under ``cdfa:goals:bench_lane_rate``
with the drain as its cause. The lane description's rates table now names its traffic
as random reuse or rotation and gives both lanes' figures, and the verification plan's
note on frame 5 gives the cause.
