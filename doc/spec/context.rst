Context store, AXI manager, replay intake and byte output
---------------------------------------------------------

The context store controls port 0 of the four candidate stores C0 to C3. Every access
that a lane, a load or the refresh makes to a candidate set passes through one issue
stage in the context store, which sends at most one row request a cycle to one of the
four stores. The AXI manager moves rows between the context store and the context
memory. The replay intake takes the replay stream, maps its tokens and hands them to the
lanes, and the byte output merges the lanes' byte beats onto the byte stream.

Context store
~~~~~~~~~~~~~

Each cycle the issue stage picks one request in this order: a refresh write, a refresh
read, a load write, a lane request. Loads and lane requests take turns when both wait,
and the two lanes take turns between themselves. The chosen request is held in the
request register, which drives ``req_valid`` of exactly one store. The row and write flag
are registered in a copy for each store, loaded only for a request to that store, so
that each copy can be placed near the store's macros, where the row is decoded. The
write data are shared by all four. Every request accesses both halves of the row.
Port 0 is the highest priority of a candidate store, so a request is granted in the
cycle after its issue. The register holds it until the grant in any case.

Each lane has a one-entry request slot. ``cs_req_grant`` is high when the lane's slot
is empty or is issued in that cycle, so a lane can have one request accepted every
cycle. ``cs_req_grant`` is formed from the context store's registers and the lane's own
``cs_req_valid`` in the same cycle, so the lane must time that path to its registers.
A request with ``cs_req_target`` low goes to the primary (``enc_primary``),
one with it high to the refresh target (``enc_target``). A write is taken only with
``cs_req_target`` set. When both slots hold reads of the same primary row, one store
read serves both lanes, whether the two requests arrived in the same cycle or not.

Read data reach a lane in the fifth cycle after its grant when the issue stage is free:
one cycle in the slot, one in the request register, two in the store and one in the
response register. The unit testbench saw five to six cycles under random traffic of
both lanes. ``cs_rsp_data`` of both lanes is driven by that one register, and
``cs_rsp_valid`` marks the lanes that the row is for. Responses keep request order per
lane, because each lane has one slot and the stores answer in grant order. A read after
a write of the same target row returns the written row.

A lane write to the target sets the row's bit in the 768-bit touched map when the store
takes it. ``enc_start`` clears the map.

Refresh copy and save
^^^^^^^^^^^^^^^^^^^^^

``refresh_start`` starts the save (``sv_start``, with ``sv_base`` taken from
``cfg_set_base`` of the target) and the copy. For every row in order, the row is read
from the target if its touched bit is set and from the primary otherwise. Slot 15
(bits 255:240) of the returned row is cleared, and the row enters a two-row buffer.
From the head of the buffer the row is written to the target row and offered to the
save on ``sv_valid``. The head leaves when both have happened. Reads are issued only
while the rows in flight and in the buffer number fewer than two.

Each row takes two issue cycles, one read and one write, so the copy needs at least
1,536 cycles. With two rows in the buffer the read latency is not covered, and the
unit testbench measured 2,696 cycles with the AXI write channel ready three cycles in
four. The refresh runs once a frame, so the buffer is kept small. ``refresh_done`` pulses once every row has been written to the
target and ``sv_done`` has been seen, and the target's loaded bit is set then.

Loads
^^^^^

A load command (``load_valid`` and ``load_set``) is taken when no load is active and
the set's ``load_hold`` bit is clear. ``load_ready`` is high in that cycle. A held
command stays pending and raises ``load_held``. Taking the command clears the set's
loaded bit, and the next cycle gives ``ld_start`` with ``ld_base`` from
``cfg_set_base``. Rows from ``ld_valid`` are written to rows 0 to 767 in order. The load
ends when ``ld_done`` has been seen and the last row's write has been granted. Then
``load_done`` pulses, with ``load_error`` if ``ld_error`` was set, and the loaded bit is
set only without an error. The rows of a failed load are written all the same.

Loaded bits
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on ``loaded[k]``
   * - ``rst``
     - Cleared for every set
   * - Load of set k taken
     - Cleared
   * - Load of set k ends without error
     - Set
   * - ``enc_start`` with ``enc_refresh`` and ``enc_target`` = k
     - Cleared
   * - ``refresh_done`` with ``enc_target`` = k
     - Set, also when the save ended with ``sv_error``
   * - ``target_invalidate`` with ``target_invalidate_set`` = k
     - Cleared

A clear wins over a set in the same cycle. The loaded bit describes the candidate store,
which is complete when the refresh ends, so a write error of the save is reported by
``save_error`` and does not clear it.

Ports
^^^^^

Rows are 256 bits, slot 0 in bits 15:0. Pulses are one cycle long.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift, test enable of the clock gates
   * - ``cfg_set_base``
     - in
     - 4 x 32
     - Base address of each set, from the configuration image
   * - ``load_valid``, ``load_set``, ``load_ready``
     - in, in, out
     - 1, 2, 1
     - Load command from the register crossing
   * - ``load_hold``
     - in
     - 4
     - Bit k keeps a load of set k from starting
   * - ``loaded``
     - out
     - 4
     - Set k holds a complete context
   * - ``load_active``, ``load_held``
     - out
     - 1, 1
     - A load runs, a command waits on its hold bit
   * - ``load_done``, ``load_error``
     - out
     - 1, 1
     - Pulses at the end of a load, with the error flag
   * - ``save_done``, ``save_error``
     - out
     - 1, 1
     - Pulses at the end of a save, with the error flag
   * - ``enc_start``, ``enc_primary``, ``enc_refresh``, ``enc_target``
     - in
     - 1, 2, 1, 2
     - Encode start pulse and the frame's held decision
   * - ``target_invalidate``, ``target_invalidate_set``
     - in
     - 1, 2
     - Pulse clearing the loaded bit of a set
   * - ``refresh_start``, ``refresh_done``
     - in, out
     - 1, 1
     - Refresh copy and save, start and end pulses
   * - ``cs_req_valid``, ``cs_req_grant``
     - in, out
     - 2, 2
     - Lane request handshake, bit i for lane i
   * - ``cs_req_row``
     - in
     - 2 x 10
     - Row
   * - ``cs_req_target``, ``cs_req_write``
     - in
     - 2, 2
     - Target (else primary), write (target only)
   * - ``cs_req_wdata``
     - in
     - 2 x 256
     - Row to write
   * - ``cs_rsp_valid``, ``cs_rsp_data``
     - out
     - 2, 2 x 256
     - Read data, in request order per lane
   * - ``c_req_valid``, ``c_req_row``, ``c_req_halves``
     - out
     - 4, 4 x 10, 4 x 2
     - Port 0 request of store Ck (``c_req_halves`` is always 3)
   * - ``c_req_write``, ``c_req_wdata``
     - out
     - 4, 4 x 256
     - Port 0 write flag and data
   * - ``c_req_grant``, ``c_rsp_valid``, ``c_rsp_data``
     - in
     - 4, 4, 4 x 256
     - Port 0 grant and read data of store Ck
   * - ``ld_start``, ``ld_base``
     - out
     - 1, 32
     - Load start pulse and base address
   * - ``ld_valid``, ``ld_ready``, ``ld_data``
     - in, out, in
     - 1, 1, 256
     - Loaded rows in order
   * - ``ld_done``, ``ld_error``
     - in
     - 1, 1
     - Pulse after the last row, with the error flag
   * - ``sv_start``, ``sv_base``
     - out
     - 1, 32
     - Save start pulse and base address
   * - ``sv_valid``, ``sv_ready``, ``sv_data``
     - out, in, out
     - 1, 1, 256
     - Saved rows in order
   * - ``sv_done``, ``sv_error``
     - in
     - 1, 1
     - Pulse after the last write response, with the error flag

The parameter ``REFRESH_DEPTH`` (2) sets the rows of the refresh buffer. At 3 and 4
rows the copy took 1,924 and 1,549 cycles in the unit testbench.

The wide registers load through clock gates (``cdfa_clock_gate``) instead of hold
multiplexers: each lane's write data, the request write data, the response register
and each refresh buffer row. Every gate is enabled by its load condition and by
``rst``, and ``scan_en`` is its test enable.

AXI manager
~~~~~~~~~~~

Every burst is INCR, 16 beats of 32 bytes (``arlen`` and ``awlen`` 15, ``arsize`` and
``awsize`` 5), and ``wstrb`` is all ones. The manager has no ID. A load reads 48 bursts
from ``ld_base`` upward in steps of 512 bytes, with up to ``READS_OUTSTANDING`` (4)
bursts accepted or offered at once. A save writes 48 bursts from ``sv_base``. Write
addresses are offered as soon as the previous one is accepted, independently of the
write data. A load and a save can run at the same time.

Every output comes from a register. ``rvalid``, ``rdata``, ``rresp``, ``rlast``,
``bvalid`` and ``bresp`` are sampled into registers before any use. ``rready`` is a
register that rises only while the read row queue (two rows) has room for a beat taken
in the next cycle, and ``bready`` is high while a save is active. ``arready``,
``awready`` and ``wready`` act only on the load enables of the registers that drive the
matching channel, which stand beside the pins. The write channel is a skid buffer, so
``sv_ready`` is a register as well.

Beats are counted, not taken from ``rlast``: beat 16 of a burst ends it, and an
assertion reports an ``rlast`` out of place. ``ld_error`` is set when any beat of the
load had ``rresp`` other than OKAY, and ``sv_error`` when any write response had
``bresp`` other than OKAY. ``ld_done`` pulses when the last row has been taken by the
context store, and ``sv_done`` when the 48th write response has arrived.

``rst`` clears every valid, count and state register in the cycle it is sampled. The
manager keeps nothing of an open burst across a reset, which is why the bridge must be
reset together with it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``ld_start``, ``ld_base``, ``ld_valid``, ``ld_ready``, ``ld_data``, ``ld_done``, ``ld_error``
     - as the context store, reversed
     -
     - Load side
   * - ``sv_start``, ``sv_base``, ``sv_valid``, ``sv_ready``, ``sv_data``, ``sv_done``, ``sv_error``
     - as the context store, reversed
     -
     - Save side
   * - ``axi_*``
     - as the interface
     -
     - Every AXI4 port of the interface document, with its name

Replay intake
~~~~~~~~~~~~~

The context mapper of the replay stream (``u_replay_map``) is placed inside
``cdfa_replay_in``, so its full name is ``u_replay_in.u_replay_map``. Beats pass through
these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Content
   * - Pin register
     - West pins
     - The accepted beat (``rpl_tdata``, ``rpl_tkeep`` bits 0 and 4, ``rpl_tlast``)
   * - Beat queue
     - West
     - Four beats, which keeps ``rpl_tready`` a register at full rate
   * - Context mapper
     - West
     - One stage, row, alphabet and error of both tokens
   * - Crossing stages 1 and 2
     - South band
     - Each lane's token, two register stages toward the L channels
   * - Lane queue
     - Beside each lane
     - ``QUEUE_DEPTH`` (10) tokens of 29 bits

``rpl_tready`` is a register. It is high only while ``enc_accept`` is high, the frame
window is open and the beat queue can take a beat in the next cycle. The window opens
at ``enc_start`` and closes when the beat with ``rpl_tlast`` is accepted, so that no beat
of the next frame enters before its own ``enc_start``, even while ``enc_accept`` stays
high.

A mapped beat leaves the mapper when each lane that receives a token from it has room.
A token in error is dropped there and counted on ``error_count_inc`` (bit i for lane i,
a pulse a cycle later). A lane's room is counted at the mapper: a token counts from its
departure until its pop by the lane has come back through two return registers, so a
lane queue can never overflow. The round trip is five cycles, so at one token a cycle
per lane a queue holds up to five tokens beyond the round trip. A beat waits only
when one of its lanes has been stalled for about five cycles, and a lane without a
token in the waiting beat is never stopped by the other lane's queue until then.
Traffic at the full rate does not stall a lane, so both lanes then take a token every
cycle.

The beat queue slots and the lane queue slots load through clock gates
(``cdfa_clock_gate``), one for each slot, enabled by the slot's write and by ``rst``,
with ``scan_en`` as the test enable.

``replay_end`` pulses once after the frame's last beat has left the mapper and every
token of the frame has been taken by its lane. A frame control that waits for
``replay_end`` and then for both lanes idle therefore sees every token inside a lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift, test enable of the clock gates
   * - ``cfg_map``
     - in
     - 16 x 32
     - Context map from the configuration image
   * - ``enc_start``, ``enc_accept``
     - in
     - 1, 1
     - Encode start pulse, replay beats allowed
   * - ``rpl_tvalid``, ``rpl_tready``, ``rpl_tdata``, ``rpl_tkeep``, ``rpl_tlast``
     - as the interface
     - 1, 1, 64, 8, 1
     - Replay stream
   * - ``lane_valid``, ``lane_ready``
     - out, in
     - 2, 2
     - Token handshake of each lane (``tok_valid`` and ``tok_ready`` at the lane)
   * - ``lane_row``, ``lane_sym``, ``lane_nsyms``
     - out
     - 2 x 10, 2 x 4, 2 x 5
     - Row, symbol, alphabet size
   * - ``lane_start``, ``lane_end``, ``lane_tile``
     - out
     - 2, 2, 2 x 8
     - Start and end of tile, tile number
   * - ``error_count_inc``
     - out
     - 2
     - Replay tokens in error in this cycle
   * - ``replay_end``
     - out
     - 1
     - The frame's replay has reached the lanes

Byte output
~~~~~~~~~~~

Each lane's byte beats enter a skid buffer, so ``byte_ready`` is a register. When both
lanes offer a beat the round robin takes them alternately, and a single lane gets every
cycle. The chosen beat enters the pin skid buffer, whose registers drive ``byt_tvalid``,
``byt_tdata``, ``byt_tkeep``, ``byt_tlast``, ``byt_tdest`` (the lane) and ``byt_tuser``
(the tile). ``byt_tready`` is used only by the load enables of that pin group. A beat
presented with ``byt_tvalid`` must stay until it is taken, so a register of
``byt_tready`` alone cannot keep one beat a cycle: the pin group is placed beside the
east pins, and its path from ``byt_tready`` is one gate level before the registers.
The output carries one beat a cycle, and the beats of one lane keep their order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``byte_valid``, ``byte_ready``
     - in, out
     - 2, 2
     - Byte beat handshake of each lane
   * - ``byte_data``, ``byte_keep``
     - in
     - 2 x 64, 2 x 8
     - Bytes, first in bits 7:0, and their valid bits
   * - ``byte_last``, ``byte_tile``
     - in
     - 2, 2 x 8
     - Last beat of a tile, tile number
   * - ``byt_*``
     - as the interface
     -
     - Byte stream

Requests that meet at the candidate sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Can they meet
     - Outcome
   * - AXI load and sweep
     - No. A sweep does not start while a load is active, and loads are held from sweep
       start to decision.
     - If the schedule were broken, port 0 would win and the sweep's read would wait
       for its grant.
   * - AXI load and lane reads or writes
     - Yes, for a set other than the primary and, when refresh is set, the target, which
       are held.
     - They share the issue stage in turns and touch different stores. A lane never
       reads the set that is loading.
   * - AXI load and refresh
     - Yes, for a set other than the primary and the target.
     - The refresh goes first, and the load takes the cycles that it leaves.
   * - Lane requests and refresh
     - No. The refresh starts after both lanes are idle.
     - None.
   * - Sweep and any port 0 access
     - No. The sweep runs only between the end of one frame's encode, with its save,
       and the next encode start.
     - Port 0 would win.
   * - Both lanes on one primary row
     - Yes.
     - One read, and the row is returned to both lanes in the same cycle.
   * - Both lanes on different rows
     - Yes.
     - The lanes take turns, one request a cycle in all.
   * - Lane write and later read of one target row
     - Yes, within the update tile.
     - The read returns the written row.
   * - Load commands while a load runs
     - Yes.
     - The command waits, with ``load_ready`` low, until the running load ends.
