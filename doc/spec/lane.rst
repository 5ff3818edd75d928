Range-coder lane
----------------

Each lane (``cdfa_lane``) codes the tiles of its replay queue one symbol a cycle. It
holds the rows that its tile is adapting in a row cache of flip-flops, codes each symbol
with the range coder of the Range coding section, adapts the row as the CDF adaptation
section gives, resolves carries and packs the bytes into beats. The lane is built from
three modules: ``cdfa_lane_cache`` (token stage, lookahead, row cache, misses, write-back
and adaptation), ``cdfa_lane_coder`` (range coder and flush) and ``cdfa_lane_bytes``
(carry resolution and packing).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Token
     - Registers the token from the replay queue and forms ``row mod 3``
   * - Lookahead
     - Sixteen tokens, head in entry 0. Each entry holds its row, symbol, alphabet size,
       bank and whether the row has been written to the tile's own copy.
   * - Issue
     - Hit from the head's tag compare, made a cycle earlier. Row selected from the hit
       way by a select registered a cycle earlier (one copy of it for each boundary), ``fl`` and ``fh`` selected, the row
       adapted and written back into the way.
   * - Slot
     - ``b = fl >> 6``, ``c6 = fh >> 6``, ``b - c6`` recoded into five radix-4 digits, and
       the constant terms, the digit negations and the correction's -1 summed into one
       offset
   * - Range
     - Five partial products of ``rng >> 8``, the offset and the ``rng`` addend summed,
       the leading-zero count and the normalizing shift. This is the only loop on
       ``rng``.
   * - Increment
     - ``u`` from ``rng >> 8`` and ``b``, and the increment ``rng - u`` of ``low``
   * - Window
     - ``low``, ``cnt`` and the emitted values, or the flush at the end of a tile
   * - Bytes
     - A queue of 16 emitted values, carry resolution and the beat packer, then a
       two-beat output buffer

The next symbol on the same row reads the adapted row from the way in the next cycle, so
back-to-back symbols on one row need no bypass. The issue stage stops only on a miss of
the head, on an empty lookahead or when the value queue lacks room. Issue needs
``queue fill + 2 x (operations in slot, range, increment and window) + 2 <= 16``, so
everything behind the issue stage flows without a stall.

For ``s = 0`` the range stage computes ``rng - v``. When ``b - c6`` is 512 (``s = 0``
and ``c6 = 0``) no product is formed and the ``rng`` addend carries ``2 rng`` instead of
``2 (rng & 0xFF)``. A bubble is coded the same way with ``N = 0``, and a flush puts
65,536 in the offset, so ``rng`` needs no hold or load multiplexer. The correction bit
``(a & 1) ((c6 & 1) - (b & 1))`` is split into a -1 in the offset and one bit in the low
position of the ``rng`` addend.

Row cache
~~~~~~~~~

The cache has eight fully associative ways. A way holds a row tag, the fifteen
boundaries (15 bits each), the counter (6 bits) and the states valid, pending, dirty,
recently used and next (the way belongs to the tile after the open one). The coefficient
contexts that one transform block codes at a time (the base-level, range and sign
contexts of the current scan position and of its neighbours) are about four to six rows,
and the lookahead holds up to sixteen further tokens, of which a transform block's next
rows are few, so eight ways hold the working set and the rows that the lookahead has
already fetched. Sixteen ways would double the
cache's 1,850 flip-flops and its multiplexers, and eight fit the lane's share of the
block. The lane synthesizes to about 18,400 cells at the slow corner.

Each way is on its own clock gate (``cdfa_clock_gate``), enabled by ``rst`` or by a
write into the way, with ``scan_en`` as the test enable. A way has one write port that
takes the adapted row, the L read data or the context-store read data, selected by the
hit and by the fill's way. The three never meet in one way, because a hit way is valid
and a fill goes to a pending way.

The adaptation forms one shifted step a boundary, ``(32768 - f) >> rate`` for a
boundary below the symbol and ``f >> rate`` otherwise, and one adder adds the step or
its complement plus one.

Slots above bit 14 of a boundary and above bit 5 of the counter are not kept. A
boundary never exceeds 32,767 and a counter never exceeds 32, and rows written by the
lane have zeros in those bits.

Every cycle the first lookahead entry of the open tile or of the tile after it whose row
is neither cached nor pending in a way of that tile is chosen and registered. In the next
cycle a way is allocated to it (tag replaced, state pending) and a read is queued. The
row chosen in a cycle is left out of that cycle's choice for the next, because its
allocation shows in the ways only a cycle later. The victim is taken, in this order, from:

1. a way that is neither valid nor pending;
2. a valid way that no lookahead entry needs, in another bank than the incoming row
   and not recently used;
3. the same without the bank condition;
4. the same in another bank, recently used;
5. any valid way that no lookahead entry needs;
6. any valid way that no entry ahead of the chosen one needs. Entries ahead of it all
   hit, and an entry behind it whose way is taken misses again later. Without this step
   a head that misses while the later entries need all eight ways would wait for ever.

A dirty victim may be chosen only while the eviction stage and the write-back queue (one
row) are empty. Its row is copied into the queue in the next cycle, before any read can
return into the way. The eviction stage has a row select of its own, so symbols keep
issuing during the copy. The queue's register is clock-gated and takes an edge only for
a copy.

.. list-table::
   :header-rows: 1

   * - Row state
     - Ordinary tile
     - Update tile
   * - Not yet written this tile
     - Primary through the context store, counter set to zero
     - Primary through the context store, counter set to zero
   * - Written this tile
     - Store L
     - Refresh target through the context store (``cs_req_target`` = 1)

The lane keeps one bit per row (768 bits), set in the cycle after a dirty row is evicted
and cleared at the start of every tile. Until the bit is set, the eviction stage and
then the write-back queue hold off any read of that row. The bits are held in 24 groups of 32, each on a clock gate
enabled by the clear or by a mark in the group. A read of a row that is in the write-back queue or in the
eviction stage waits until its write has been granted. At most two L reads, two queued
context-store reads and four context-store reads in all are outstanding.

A queued write is offered at once, on L in an ordinary tile and on the context store
in the update tile, where it goes ahead of queued reads. The L write port has the higher
priority in the store, so an L read of the same bank waits for it. A request that is
offered stays offered until it is granted.

Tiles
~~~~~

A tile opens when its first token reaches the head of the lookahead and the previous
tile has closed, at the earliest in the cycle of the previous tile's flush. The opening
clears the 768 row bits and decides whether the tile is the update tile (``enc_refresh``
set and the tile equal to ``enc_update_tile``).

The lookahead also fetches rows for the entries of the next tile, up to its own token
with ``end`` set. Every row of a tile is a first touch until the tile writes it, so
these rows are read from the primary with the counter set to zero, whatever kind the
next tile turns out to be. They go to ways marked next, which match only entries of the
next tile and never the head, so a row that both tiles use is held twice. The tile
change keeps the next ways, with their reads in flight, and clears their mark. The
primary cannot change between the two tiles, because the replay intake takes no beat of
a frame before that frame's encode starts.

When the last token of a tile issues, the lane inserts a flush operation behind it.
For an ordinary tile the ways of the tile are emptied in the same cycle, and so are the
eviction stage and the write-back queue where they hold a write to L, so no write of the
old tile can reach L after the next tile has cleared its row bits. No read of the old
tile is outstanding when it ends, because a token issues only after its row has arrived.
Only reads of next ways can be in flight, and no way is allocated in the cycle of the
tile's last symbol.

The update tile closes in the same way, and the next tile opens in the flush cycle as
after any other tile. Its dirty ways, and the way of its last symbol, become drain ways
instead of being emptied. A drain way matches no entry, never hits, is never a victim and
takes no write. The drain ways are evicted one at a time into the write-back queue, at
the pace of one every three cycles, and written to the target. Each write in the
eviction stage and the write-back queue carries whether it goes to L or to the target,
so the end of a short tile that follows the update tile drops only its own L writes and
leaves the drain's target writes in place. While a drain way is left, the next tile takes
no dirty victim, and a tile that is itself the update tile (a tile number repeated at
once) opens only after the drain, so that its own rows reach the target last. The drain's
writes meet the next tile's reads only on the context store, where the target is never
the primary.

``tok_start`` is not needed by the lane, which closes a tile on ``end``. ``enc_start``,
``enc_primary`` and ``enc_target`` are used by the context store.

Bytes
~~~~~

The window stage emits up to two values a symbol and up to two at a flush, each a byte
with a carry in bit 8. The byte stage takes one value a cycle. It holds the last byte
below 0xFF and counts the 0xFF bytes behind it in 16 bits. A value with a carry, or
below 0xFF, releases the held byte (plus the carry) and the counted bytes (0x00 after a
carry, else 0xFF), and becomes the held byte. At the end of a tile the held byte and the
counted bytes are released and the beat that holds the last byte has ``byte_last`` set.
The packer adds up to eight bytes a cycle to the beat, and a full or last beat moves to
the output buffer.

A run of more than 65,535 bytes of 0xFF is not supported. It needs more than
100 million symbols coded at the highest probability that adaptation reaches in one
tile.

``idle`` is high when the token stage, the lookahead, the coder, the value queue, the
byte stage and the output buffer are empty, no tile is open, no flush or drain is left,
and no write or read is queued or outstanding. A target write is counted as outstanding
for two cycles after the context store grants it, because the store sets the row's
touched bit only when the write reaches the macro, and the refresh copy, which starts
once both lanes are idle, reads that bit for row 0 in its first cycle.

Rates
~~~~~

The requirement is one symbol a lane a cycle, including back-to-back symbols on one row.
The rate is symbols taken per cycle while a token is offered. ``make rates`` counts it at
the replay pins of ``cdfa``, with a token for each lane on every beat, the design's
stores and ``byt_tready`` high (verification plan, Rates at the ports). Both lanes code
the class, each on a draw of its own, so a beat waits for the slower lane. The lane's
unit testbench counts it at the token port of one lane, with the L store model granting
every read that no write of the lane blocks, context-store reads returning after 3 to 6
cycles and ``byte_ready`` always high, and holds each class to its bench minimum. The
window opens 16 tokens after the tile's last first touch, at its 64th token at the
earliest, except in the first-touch class, which is counted whole. The ranges are over
seeds 1 to 1,000 at the ports and over the default seed and seeds 1 to 1,000 in the
unit testbench (run record Rates 2).

.. list-table::
   :header-rows: 1

   * - Traffic
     - At the ports
     - Unit testbench
     - Bench minimum
     - Cause of stalls
   * - Coefficient traffic on up to eight rows over all banks, back-to-back symbols on
       one row
     - 1.0
     - 1.0
     - 1.0
     - None
   * - Random reuse of twelve rows of one bank
     - 0.9509 to 0.9883
     - 0.9579 to 0.9948
     - 0.95
     - Dirty evictions, while reads and write-backs share the bank
   * - Random reuse of sixteen rows over all banks
     - 0.8548 to 0.9055
     - 0.8604 to 0.9254
     - 0.85
     - Dirty evictions
   * - Rotation of sixteen rows over all banks
     - 0.5001
     - 0.4987 to 0.5026
     - 0.49
     - Dirty evictions on two misses in three tokens
   * - Tiles of 40 symbols on six rows, every row a first touch
     - 0.9756 to 0.9816
     - 0.9512 to 0.9780
     - 0.94
     - Primary reads of rows that the lookahead sees too late, the flush
   * - Symbols of more than 8 bits on average
     - 8 / bits a symbol (derived, not measured)
     -
     -
     - The byte stage takes one value a cycle

Only the first class meets the requirement. In the first-touch class at the ports both
lanes first touch their rows, so they share the context store's reads, and the rows have
alphabets of 16 symbols because they lie all over the table. The unit testbench refuses
half of the context store's grants instead.

A dirty victim is taken only while the eviction stage and the one-row write-back queue
are both empty, and each write-back holds them for two cycles, so the cache evicts a
dirty row at most every three cycles. A rotation of sixteen rows through eight ways
misses on 325 of 480 tokens, and 317 of those victims are dirty, so the rotation runs at
about 480 / (3 x 317). No victim choice can lift it above 0.61, because even the ideal
replacement misses on 263 of those tokens. In the top-level stall case the same rotation
reads 0.52 on the design's stores, which cost it nothing against the ideal ones.

The update tile's drain runs behind the next tile and costs it no issue cycle unless
the next tile needs a dirty victim before the drain ends (about 15 cycles for five
rows). Before the drain ran behind the next tile, it held the replay port for those
cycles and was the main loss of the workload (run records Lane rates 2 and 3).

A tile's first rows are read while the tile before it ends, as far as the sixteen
entries of the lookahead reach. The other first touches wait for one context-store latency and
the grant wait, at the start of a tile or of a transform block.
