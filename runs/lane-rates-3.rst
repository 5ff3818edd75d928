Lane rates 3
============

Simulation of a change to ``cdfa_lane_cache`` on a scratch copy of the frozen RTL, to
remove the update tile's drain from the workload's lost cycles (run record Lane rates 2).
The change is not part of the design, which stays frozen at commit ``6289bd2``.

At the update tile's last symbol its dirty ways move to a drain state, and the tile
closes like any other, so that the next tile opens in the flush cycle. A draining way is
neither valid nor pending: it matches no lookahead entry, never hits, is never a victim
and takes no write. It is written to the refresh target at the present pace of one every
three cycles. The eviction stage and the write-back queue entry carry whether a write
goes to the L store or to the target, and while a draining way remains the next tile
takes no dirty victim. An ordinary tile's end drops only a queued L write and keeps a
target write, since a short tile can end before the drain does. The byte stream and the
target's contents are unchanged; the drain's target writes now meet the next tile's
primary reads on the context-store channel, where the order is free because the target
is never the primary.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Frozen RTL
     - With the change
   * - workload, lane rate
     - 0.9966
     - 1.0000
   * - stall, lane rate
     - 0.6652
     - 0.6652
   * - refresh, replay cycles taken
     - 0.9579
     - 1.0000
   * - backpressure
     - 0.8088
     - 0.8094

All ten bench runs and the lane's unit bench (seeds 1 to 6, and seeds 1 to 3 in the
four-state simulator) passed with the change. Each of its three guards, taken out in turn,
failed the unit bench; the short-tile guard failed on 3 of 6 seeds only, and a directed
phase of update tiles followed by tiles of one to three symbols, on a scratch copy of the
unit bench, failed it on all seeds. Synthesis of the lane alone at the slow corner gave
205 more cells (0.9%) and 9 more registers, with slack met on synthesis's own estimate;
differences in slack between the two netlists were within what a rewrite of one line
with the same logic moves. Lane 0's replay queue still filled for one cycle in the
workload, so the margin to 1.0 is thin.

Not run: layout, equivalence checking, gate-level simulation, the four-state top-level
bench, and the sign-off command. Landing the change needs those, the directed unit-bench
phase, and a new floor for the workload run.
