Design review
=============

The plan was reviewed against the requirements before design work, in readings that
each worked concrete cases through one kind of failure: ordinary operation, limits and
mode changes, and budgets. A second reading of the plan added six cases. Each row gives
the failing case, its severity, the fix taken into the specification, and the bench run,
check or layout run that covers it. The run names are those of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Coefficient tokens on rows 100 to 111 in rotation all land in one macro when
       banks follow the high row bits, so each token needs a read and a write there
       and intake falls to 0.5 tokens a cycle.
     - Serious
     - Bank = row mod 3, word = row div 3, half in macro h xor w[0], and a write-back
       count cache in the histogram unit.
     - Bench runs workload (``token_rate``) and stall, and ``make rates``, where
       traffic whose words do not fit the cache still misses two tokens a cycle
   * - 2
     - A tile that rotates over more rows than the row cache holds, all in one bank,
       reads and writes back in the same bank pair and codes 0.5 symbols a cycle.
     - Serious
     - Rows interleaved over banks, victims from another bank, a write-back queue,
       one primary read serving both lanes.
     - Bench runs workload (``lane_rate``) and stall, and ``make rates``, where a
       rotation of sixteen rows over all banks still codes 0.50 symbols a cycle
   * - 3
     - Update tile 0 on lane 0 followed by tile 2 on lane 0 overwrites the lane store,
       so tile 2's end context is saved.
     - Serious
     - The update tile adapts in the refresh target, untouched rows are copied from
       the primary after the last tile, and saved rows get zero counters.
     - Bench run refresh, saved context against the model
   * - 4
     - A key frame whose C1 scores lowest, a first frame with C1 to C3 never loaded,
       or a load that ended in SLVERR could be chosen as the primary.
     - Serious
     - Candidate mask in the header, a loaded bit per set, no sweep before C0 is loaded.
     - Bench run candidates
   * - 5
     - The first two frames after reset count on top of power-up data.
     - Serious
     - Both histogram sets are cleared after every core reset before ``tok_tready``
       rises.
     - Gate-level simulation from all ones and random starts, bench run core_reset
   * - 6
     - The last token of a frame lands on row 0 after the lanes finish, and its
       write-back meets the sweep's first read and clear.
     - Serious
     - A sweep starts only when no cached or in-flight word of its set remains.
     - Bench run framing
   * - 7
     - A core reset alone after a command repeats it, and an APB reset alone changes
       the core's configuration depending on earlier writes.
     - Serious
     - Each reset synchronized into the other domain, handshakes return to idle on both
       sides, PSLVERR for accesses that need a core in reset, the configuration image
       replaced as a whole.
     - Bench runs core_reset, apb_reset and both_resets
   * - 8
     - A one-tile frame has only lane 0 tokens, and unequal tiles leave half beats in
       mid-frame, which tkeep on the last beat alone cannot express.
     - Serious
     - Per-lane tkeep halves on every beat, start and end bits in each token, per-lane
       queues, no beat mixing frames.
     - Bench run framing
   * - 9
     - Lane 0 ends tile 2 on row r and starts tile 4 on row r in the next cycle, and the
       forward hands tile 4 the adapted row.
     - Serious
     - A start-of-tile token stops the forward, empties the cache and cancels
       prefetches.
     - Bench run framing
   * - 10
     - The register-to-register budget was taken as 860 ps, and the direct range loop
       takes about 950 ps.
     - Serious
     - 760 ps budget, the loop restructured to one product and a correction, the lane
       synthesized alone first.
     - Lane trial synthesis, placed timing of the top
   * - 11
     - ``sweep_cycles`` included read latency and could not read 768 x 64 / S.
     - Minor
     - Counted from the first product to the last, latency reported apart.
     - Bench run workload, goal ``sweep_slice_cycles``
   * - 12
     - Utilization over the whole core reads 59.5% for the planned outline, and a fixed
       14 um channel leaves no margin.
     - Minor
     - Utilization defined over the core outside the keep-out, channel width follows
       the outline.
     - Floorplan check
   * - 13
     - The L1 channel stands over the keep-out, so the south clock trunk cannot reach it.
     - Minor
     - Its spine branches from the L0 channel over the tier-1 macros.
     - Clock-tree report of insertion and port-register skew
   * - 14
     - The 3.5 mW estimate is added to the macro view's own 2.95 mW.
     - Minor
     - None: kept as a pessimistic figure, and stated in the grid note.
     - Static IR run and the grid note
   * - 15
     - Gated registers missed the synchronous reset while their enable was low.
     - Minor
     - Every clock gate's enable includes the reset.
     - Four-state simulation after reset
   * - 16
     - The update tile touches row 10, and a later tile on the same lane clears the
       valid bits that were the only record of it, so the refresh copy overwrites row 10
       with the primary's row.
     - Serious
     - A separate 768-bit touched map for the refresh target, cleared at the start of
       the encode and kept until the copy ends.
     - Bench run refresh
   * - 17
     - Frame N+1's mask is sent before frame N's decision names the slot it overwrites,
       so N+1 can start from a context that the decoder does not hold.
     - Serious
     - The header names the refresh target, the target is never the primary, and a
       refresh that is allowed but cancelled marks the target as not loaded.
     - Bench run candidates
   * - 18
     - A load of C2 during the sweep overtakes the sweep's reads, so the total mixes two
       contexts, and a load into the primary during encode changes unread rows.
     - Serious
     - Loads are held from sweep start to decision, and loads into the primary and the
       target are held until the frame's save ends. A sweep waits for a running load.
     - Bench run candidates
   * - 19
     - A write-back queued at the end of tile 0 lands after tile 2 has cleared the valid
       bits, so tile 2 reads tile 0's row.
     - Serious
     - Queued rows of an ordinary tile are dropped at the tile change, and those of the
       update tile are written to the refresh target before the next tile's rows.
     - Bench run refresh, lane unit bench
   * - 20
     - A core reset during a 16-beat read leaves the bridge owing beats, which the next
       load takes as its first rows.
     - Serious
     - The bridge's port is reset with ``rst_n`` and drops outstanding transfers, an
       integration requirement of the interface. The manager keeps no burst state
       across a reset.
     - Bench run core_reset with the memory model reset by ``rst_n``
   * - 21
     - A core reset of three ``pclk`` cycles releases the core before the cleared command
       request has passed the core's synchronizer, so the command runs.
     - Serious
     - The core reset lasts at least five ``pclk`` cycles and 16 ``clk`` cycles.
     - Bench run both_resets

Drain behind the next tile
--------------------------

The change that lets the update tile's drain run behind the next tile (run record Lane
rates 3) was read against the specification before it entered the RTL, with concrete
cases for each way in which the drain meets later work. Rows 22 to 28 give those cases.
The lane unit bench's phases are named as in its log, and the top-level runs as in the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The update tile is the last tile of lane 0 in a frame and its drain writes row 0
       last. The lane goes idle in the cycle after the store's lane slot takes that
       write, the refresh copy starts in the cycle of the store's grant and samples the
       touched bit of row 0 before the write sets it, so row 0 is copied from the primary
       over the update tile's row and saved.
     - Serious
     - ``idle`` counts a target write as outstanding for two cycles after its grant.
     - Bench run drain_race (fails without the fix)
   * - 23
     - Touched map: the next tile opens and clears the lane's row bits while drain
       writes are still queued.
     - None found
     - Drain writes never mark the lane's row bits, and the next tile's entries never
       read them. The store's touched map is set by every target write.
     - Lane unit bench, phases update drain and short after update
   * - 24
     - A short tile follows the update tile and ends before the drain does, and its end
       empties the write-back queue, which holds a drain write.
     - Serious
     - Each queued write carries its destination, and an ordinary tile's end drops only
       L writes.
     - Lane unit bench, phase short after update
   * - 25
     - The update tile's number comes again at once, so a second update tile writes a
       row while the first tile's older copy of that row is still draining, and the
       drain, which goes by way index, lands the older copy last.
     - Minor (the cases exclude the input)
     - A tile that is the update tile opens only after the drain.
     - Lane unit bench, phase repeated update
   * - 26
     - The drain's writes into the target meet the next tile's reads, and a save of the
       target, on one single-port macro.
     - None found
     - The target is never the primary, the store orders the lane's writes and reads
       in one slot, and the save waits for idle lanes, which row 22 makes exact.
     - Bench runs refresh and drain_race
   * - 27
     - A core reset arrives while the drain runs behind the next tile.
     - None found
     - Reset empties the drain ways, the eviction stage and the queue, and the lane is
       idle in the first cycle after it with no target write.
     - Lane unit bench, phase reset in the drain; bench run core_reset
   * - 28
     - The next tile asks for the row that is draining.
     - None found
     - A drain way never hits, so the row is read from the primary as a first touch,
       and a dirty victim waits for the drain.
     - Lane unit bench, phase same row draining

LOAD answer
-----------

The change of release 1.3, in which a ``LOAD`` that finds an earlier command waiting on
the core's side of the crossing completes with ``apb_pslverr`` (interface document,
Registers), was read against the specification before the RTL patch was written, with
the concrete cases of rows 29 to 34. The reading found no fault in the register block's
logic. Rows 35 to 37 give what it found elsewhere. The register unit bench's cases are
named as in its log.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A ``LOAD`` is written in the ``pclk`` cycle in which the waiting command's load
       starts, or in which the APB copy of load held changes, and is dropped with
       ``apb_pslverr`` low.
     - None found
     - The core decides take or reject in one ``clk`` cycle from ``load_valid`` alone
       and returns the answer with the acknowledge, so the APB side never sees a
       command that is neither taken nor rejected.
     - Register unit bench, case a
   * - 30
     - A ``LOAD`` is written during a core reset, or in the first ``pclk`` cycle after
       it, and waits for an acknowledge that never comes, or is answered from the reject
       flag of a command before the reset.
     - None found
     - During the reset the write is refused at once, and the reset clears the request
       on the APB side and the acknowledge on the core's side, so a write after it
       starts a new round trip. The reject flag is written with every acknowledge.
     - Register unit bench, case b; bench run core_reset
   * - 31
     - ``presetn`` is asserted in the middle of a rejected write, and the next ``LOAD``
       after the APB reset is answered from the old acknowledge.
     - None found
     - The APB reset clears the request and the pin registers, and the core drops its
       acknowledge once the request is low, before a new request can be raised.
     - Register unit bench, case c; bench run apb_reset
   * - 32
     - A ``LOAD`` with ``apb_pstrb[0]`` clear raises a request or an error.
     - None found
     - Such a write completes after two wait states without error and sends nothing.
     - Register unit bench, case d
   * - 33
     - Two ``LOAD`` writes follow each other with the slot free, and the second is
       rejected, or taken twice, because the first one's acknowledge is still high.
     - None found
     - A new request is raised only after the synchronized acknowledge has fallen, and
       the core answers it from ``load_valid`` in the cycle that it arrives.
     - Register unit bench, case e; bench runs refresh, drain_race and first_touch
   * - 34
     - In the one cycle between two loads neither load active nor load held is shown,
       and software that polls ``STATUS`` writes a third ``LOAD`` that is then rejected.
     - Minor (release 1.2 only)
     - Load held is now set from every command in ``load_valid`` that is not being
       taken, so a command that waits behind a running load shows until its load starts,
       and the load shows active from the next cycle. A command that arrives with no load
       active shows neither for one ``clk`` cycle, as the register description states.
     - Context store unit bench, case f (fails on release 1.2)
   * - 35
     - A driver that waits for load held to clear while it holds the replay stream back
       deadlocks the block, since the held load waits for the encode that needs the
       replay.
     - Serious (documents)
     - The retry rule says that software keeps feeding the replay stream and serving
       the block while it waits to retry (interface document, Registers; integration
       notes, Register interface).
     - Bench run refresh, which releases the replay only after reading the decision
   * - 36
     - The register unit bench and the top-level ``refresh`` run expected the wait of
       release 1.2, so they failed on the patched RTL.
     - Moderate (bench)
     - Both were brought to the behaviour of release 1.3, and every APB access of every
       run is held to the wait-state table.
     - Register unit bench; bench run refresh, which fails on release 1.2
   * - 37
     - The reject flag crosses to ``pclk`` without an enable of its own on the APB side.
     - None found
     - It is written only in the ``clk`` cycle of the acknowledge and read only while the
       synchronized acknowledge is high, so it is stable when read. The crossing is
       listed as qualified by the acknowledge's synchronizer.
     - Sign-off crossing check of the ECO configuration
