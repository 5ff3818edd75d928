Rates 1
=======

The workload run of the top-level bench read 1.978 tokens a cycle and 0.962 symbols a
lane a cycle, against goals of 2.0 and 1.0. The lost cycles were counted in the
workload run by a monitor bound into the Verilator bench, which sorts every cycle by
the state of the histogram's lookup stage and of each lane's issue stage. The monitor
is a build-only file and is not part of the project.

Cause
-----

Inside the measuring window ``tok_tready`` was low in 69 of 6,206 cycles with a full
beat on offer. The lookup stage stood in 72 cycles. In 38 of them a beat held two
missing words, which took one allocation a cycle. In the other 34 no entry was free.
The histogram wrote back a word only when fewer than four entries were free, so at a
change of transform block the old block's dirty words were still in place. Their
write-backs then waited behind the new block's fills, which take the same read of the
entries.

The lanes lost 607 replay cycles of 15,933. Sorted by the issue stage:

.. list-table::
   :header-rows: 1

   * - Cycles without issue
     - Lane 0
     - Lane 1
   * - Head row missing
     - 193
     - 202
   * - of which within 16 symbols of a tile start
     - 137
     - 119
   * - Copy of a dirty victim into the write-back queue
     - 129
     - 56
   * - Tile change
     - 64
     - 14
   * - Flush
     - 16
     - 14
   * - Lookahead empty inside a tile
     - 2
     - 57

Every missing head row was a first touch read from the primary, and nearly all were
already being read (177 of 193 and 184 of 202). The lookahead fetched rows only for the
open tile, so each tile began with a context-store read, and a dirty victim took the
issue stage's row select for its copy.

Fix
---

The histogram allocates two entries in one cycle for a beat with two missing words. Its
read queue holds four reads. Dirty words are written back while fewer than eight
entries are free, so a block of up to eight words finds its entries free.

The lane fetches the first rows of the next tile from the primary while the open tile
ends. They go into ways marked as the next tile's, which only the next tile's lookahead
entries match and which the tile change keeps. The eviction stage has a row select of
its own, so symbols keep issuing during a victim's copy. A tile opens in the cycle of
the previous tile's flush instead of the cycle after it.

Results
-------

.. code-block:: text

   +test=workload  PASS  token_rate 2.0000 lane_rate 0.9723
   cdfa_histogram: 12694 cells, 2393 of them registers; the clock of 952 ps is met with 4 ps to spare
   cdfa_lane: 18426 cells, 4235 of them registers; the clock of 952 ps is met with 9 ps to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``token_rate`` (goal 2.0)
     - 1.9778
     - 2.0000
   * - ``lane_rate`` (goal 1.0)
     - 0.9619
     - 0.9723
   * - ``stall_token_rate``
     - 0.4317
     - 0.4317
   * - ``stall_lane_rate``
     - 0.3632
     - 0.3638
   * - Histogram cells
     - 12,526
     - 12,694
   * - Histogram slack (ps)
     - 2
     - 4
   * - Lane cells
     - 17,016
     - 18,426
   * - Lane slack (ps)
     - 4
     - 9
   * - Lane unit bench, twelve rows of one bank
     - 0.7403
     - 0.9314
   * - Lane unit bench, sixteen rows
     - 0.6652
     - 0.7631
   * - Lane unit bench, tiles of 40 first touches
     - 0.7383
     - 0.8502

All ten top-level runs pass. The histogram unit bench passes its random, rates and
saturation runs in Verilator and in the simulator, and its bad-reference run fails in
both. Its class of 16 words in one bank reads 1.432, 1.450 and 1.433 for seeds 1 to 3.
The lane unit bench passes in both simulators and its bad-reference run fails in both.

Remaining lane cycles
---------------------

After the fix the workload run still loses 437 replay cycles of 15,763:

.. list-table::
   :header-rows: 1

   * - Cycles without issue
     - Lane 0
     - Lane 1
   * - Head row missing, read in flight
     - 244
     - 202
   * - Head row missing, no victim
     - 6
     - 10
   * - of these, within 16 symbols of a tile start
     - 100
     - 90
   * - Tile change
     - 45
     - 7
   * - Flush
     - 16
     - 14
   * - Lookahead empty inside a tile
     - 0
     - 31

The misses are first touches at a change of transform block and at tile starts that
the eight-entry lookahead sees too late. A context-store read takes three to six cycles
and the grant wait, and one row is allocated a cycle, so a block that brings several
new rows at once cannot be covered by eight tokens of lookahead. Removing them needs
the rows of queued tokens earlier, from a deeper lookahead or from a row hint out of the
replay intake's ten-token queue, which would change the lane's ports.

A lookahead of nine entries (``LOOK = 9``) was tried. It reads 0.9834 in the workload
run, with 162 and 132 cycles of missing head rows, and synthesizes to 18,366 cells with
2 ps to spare. The lane unit bench passes in both simulators (0.9398, 0.8002 and 0.8894
for the three stalling classes in Verilator). Nine of the ten top-level runs pass, but
the backpressure run fails its own coverage check: no cycle was found in which the byte
stream stalled both lanes inside a tile, so its round robin went unchecked. The lane
therefore keeps eight entries until that run provokes the stall by other means. Ten
entries took 19,467 cells.

A trial that also copied dirty, unused ways into the write-back queue in idle cycles
reached 0.9778, but took the lane to 18,742 to 19,177 cells, more than 10% above its
earlier size, and was left out.

Not run or not checked
----------------------

Neither unit was placed, and no equivalence check or netlist simulation was run. The
top was not synthesized with these changes. Eager write-back raises the number of
histogram store writes in the workload, which was not counted, and the power estimate
was not repeated.
