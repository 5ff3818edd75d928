Intake and histogram
--------------------

The token stream reaches the histogram sets through three modules in a row:
``cdfa_token_in`` takes the beats at the pins, ``cdfa_context_map`` maps the two tokens
of a beat to rows, and ``cdfa_histogram`` counts them into the frame's set through a
write-back cache of count words. The path takes two tokens a cycle on the traffic of
a transform block and holds ``tok_tready`` low only when its queues are full or a
header waits for its set.

Token intake
~~~~~~~~~~~~

Every ``tok_`` input is registered at the pin, and ``tok_tready`` is a flop. A beat
taken at the pins moves into a queue of four beats, or straight into the head register
when the queue is empty, and the head register drives the output beat. The pin
register, the queue and the head register hold at most five beats together.
``tok_tready`` is high in a cycle only if the beats held there, together with a beat
taken in that cycle, still fit, so no beat is ever refused after it was taken.
``accept_enable`` from the frame control holds ``tok_tready`` low, one cycle later,
while the core is not ready (during and after a core reset until the clear has ended
and the configuration image has arrived).

.. list-table:: ``cdfa_token_in`` ports (besides ``clk`` and ``rst``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``accept_enable``
     - in
     - 1
     - Core ready to take tokens
   * - ``tok_tvalid``, ``tok_tready``
     - in, out
     - 1, 1
     - Token stream handshake, from and to the top's ports
   * - ``tok_tdata``, ``tok_tkeep``, ``tok_tlast``, ``tok_tuser``
     - in
     - 64, 8, 1, 1
     - Token stream beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Beat handshake to the context map
   * - ``out_header``
     - out
     - 1
     - Header beat (``tok_tuser``)
   * - ``out_data``
     - out
     - 64
     - ``tok_tdata``
   * - ``out_keep``
     - out
     - 2
     - ``tok_tkeep`` bits 4 and 0
   * - ``out_last``
     - out
     - 1
     - ``tok_tlast``

Context map stage
~~~~~~~~~~~~~~~~~

``cdfa_context_map`` is one pipeline stage with an output register, and takes a beat
whenever that register is empty or is read in the same cycle. It maps both tokens as
the section on context mapping gives, with ``cfg_map`` holding the 16 entries of the
configuration image in the layout of the ``MAP`` registers. ``tok_valid[i]`` is set
for a kept token of a beat that is no header, and ``error[i]`` marks such a token as
in error. Because ``end`` is a keyword, the start and end bits of a token leave as
``tile_start[i]`` and ``tile_end[i]``. The header fields are decoded from every beat
and mean something only with ``out_header``. The replay map (``u_replay_map``) is the
same module with ``in_header`` tied low.

.. list-table:: ``cdfa_context_map`` ports (besides ``clk`` and ``rst``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_map``
     - in
     - 16 x 32
     - Context map image, entry t in bits 32 t + 31 : 32 t
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Beat handshake from the skid buffer
   * - ``in_header``, ``in_data``, ``in_keep``, ``in_last``
     - in
     - 1, 64, 2, 1
     - Beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Mapped beat handshake
   * - ``out_header``, ``out_last``
     - out
     - 1, 1
     - Header beat, last beat of the frame
   * - ``tok_valid[i]``, ``error[i]``
     - out
     - 2 x 1
     - Token present, token in error
   * - ``row[i]``, ``sym[i]``, ``nsyms[i]``
     - out
     - 2 x 10, 2 x 4, 2 x 5
     - Row, symbol and alphabet size
   * - ``tile[i]``, ``tile_start[i]``, ``tile_end[i]``
     - out
     - 2 x 8, 2 x 1, 2 x 1
     - Tile fields of the token
   * - ``mask``, ``refresh_allowed``, ``target``, ``update_tile``, ``header_error``
     - out
     - 3, 1, 2, 8, 1
     - Header fields; ``header_error`` is ``refresh_allowed`` with ``target`` zero

Histogram pipeline
~~~~~~~~~~~~~~~~~~

A count word is half a row of one set: eight 16-bit counts, 128 bits, named by the set,
the row and the half (symbol bit 3). The histogram unit keeps 12 count words in flops
and passes each beat through four steps.

Input queue
   Four beats. The macro of each token's word is formed here from the row. ``in_ready``
   is a flop and falls only when the queue is full.

Lookup
   Both tokens' words are compared with the 12 entries. A token whose word is held,
   also while its read is in flight, is a hit. For a missing word an entry is
   allocated, its counts set to zero and a read of the word queued, and the beat moves
   on in the same cycle. A beat with two different missing words allocates two entries
   in one cycle. Where only one entry is free, it allocates one a cycle and moves on in
   the second. A header beat waits here for its set.

Update
   Each token adds one to its count, with 16-bit saturation. Two tokens on one count
   add two.

Fill
   Two cycles after the read is granted, the word read from the store is added to the
   entry, together with any token of the update stage on that entry in the same cycle.
   The entry's own counts are read and registered a cycle ahead of the fill, and the
   tokens of the update stage on the entry in that cycle are kept as an increment of up
   to three a count, added in the fill.

An allocated entry is cleared in the cycle after its allocation. A token of the beat
that allocated the word reads zero instead of the entry, so it needs no forwarding from
the clear.

An entry is valid, pending (read not yet returned), dirty (counts newer than the
store), or clean. Because an entry starts from zero and the fill adds the stored word,
the tokens that arrive while the read is in flight are never lost, and the sum
saturates as a count would.

Cache size and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache holds 12 words, which covers the coefficient contexts of a transform block
(a rotation of 12 rows with small alphabets uses 12 words). Words of the frame before
that are still being written back then cost reads at the start of a frame, which the
rate window of the bench excludes. An entry is allocated only when it is
invalid or clean, not pending, not being written back and not used by a token in the
lookup or update stage. Invalid entries and clean entries not used recently are taken
first. The recently-used bit of an entry is set when a token uses it, and all are
cleared when every valid entry has one.

Dirty words are written back on port 0, one at a time. A word is chosen for write-back
when fewer than eight entries are free (invalid or clean), taking a dirty entry not used
recently first, and at once when its frame has closed. Eight free entries take the next
transform block's words without a wait. With a working set of more than four words,
words in use are then written back while the port is idle and stay in their entries.
After a change of working set the old words can then be given up at once, instead of
waiting for write-backs that the new block's fills would hold off. The write data are the entry's
counts in the cycle of the grant, and the entry turns clean then, unless a token
updates it in that same cycle, in which case it stays dirty and is written once more.
The entry cannot be allocated to another word until the write is granted, so a read of
the word can never pass its own write. The write is not requested in a cycle in which
the read port of the same store asks for the same macro, nor in the cycle ahead of a
fill. The fill and the write data share one 128-bit read of the entries, so a miss and a
write-back together take two cycles of it.

Reads wait in a queue of four on port 1, one is issued a cycle, and at most two misses
are allocated a cycle. Two are allocated only while the queue holds two reads or fewer.

Every count has its own clock gate (``cdfa_clock_gate``), enabled by the clear, the
fill or an update of that count and by ``rst``, with ``scan_en`` as the test enable. A
gated count loads the AND-OR of the fill sum and the two update sums, each with its
select, and loads zero when no select is set, which is the clear. The four input queue
slots are gated in the same way. The 12 entries hold 1,536 count flops, and the unit
synthesizes to about 12,700 cells at the slow corner, 2,393 of them flops. The entry
count is the parameter ``ENTRIES`` and the write-back threshold ``FREE_RESERVE``. With
16 entries the class of 16 words in one bank runs at full rate.

Merge rules
~~~~~~~~~~~

- A token whose word is in an entry adds to that entry, whether the entry is pending,
  dirty, clean or being written back.
- Two tokens of one beat on the same word share one entry and one read, and on the same
  count add two.
- A token on the word that its own beat allocated adds to zero.
- A token on an entry that is filled in the same cycle is added in the fill.
- Back-to-back beats on one count read the count that the previous beat wrote, because
  the update stage reads and writes the count flops in one cycle.

Frame boundaries
~~~~~~~~~~~~~~~~

A header beat waits in the lookup stage until ``set_clear`` of the next set is high.
Frame 0 after a reset uses H0, and sets alternate from there. Taking the header pulses
``frame_open`` with the header fields and the set. The beat with ``tok_tlast`` pulses
``frame_close`` as it leaves the lookup stage, with ``token_error`` set when a token of
the frame or its header was in error, and ``token_count`` giving the tokens of the
frame that were counted (tokens in error are not). From then on the set's dirty words
are written back ahead of other write-backs, and once no entry of the set is dirty or
pending and its last write has been granted, ``frame_settled`` pulses and the set's
entries are invalidated. The next frame's tokens are counted into the other set in the
meantime. Frames settle in the order in which they closed.

While a header waits, the beats behind it fill the path. Once eleven beats have been
taken at the pins, counted from the header, ``tok_tready`` stays low until the header is
accepted. They are the header in the lookup stage, four beats in the input queue, one in
the context map's output register and five in the token intake.

Special cases:

- A header beat with ``tok_tlast`` opens and closes an empty frame.
- A header that arrives while a frame is open closes that frame with ``token_error``
  set, and then opens the next frame as usual.
- Token beats outside a frame (after a reset, before the first header) are dropped and
  not counted as errors.

.. list-table:: ``cdfa_histogram`` ports to the frame control (besides ``clk``, ``rst`` and
   ``scan_en``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``, ``in_ready`` and the context map outputs
     - in, out
     - 
     - Mapped beat; ``nsyms`` and the tile fields are not used
   * - ``set_clear``
     - in
     - 2
     - Set k is clear
   * - ``frame_open``
     - out
     - 1
     - Pulse: header taken
   * - ``open_set``, ``open_mask``, ``open_refresh_allowed``, ``open_target``,
       ``open_update_tile``, ``open_header_error``
     - out
     - 1, 3, 1, 2, 8, 1
     - The frame's set and header fields, held from ``frame_open`` until the next one
   * - ``frame_close``
     - out
     - 1
     - Pulse: last beat taken
   * - ``close_set``, ``token_error``, ``token_count``
     - out
     - 1, 1, 32
     - Set, error flag and counted tokens of the closed frame, held until the next close
   * - ``frame_settled``, ``settled_set``
     - out
     - 1, 1
     - Pulse: every count of the frame in ``settled_set`` is in its store
   * - ``error_count_inc``
     - out
     - 2
     - Tokens in error in this cycle

The store ports are driven once for each set, with the prefixes ``h0_`` and ``h1_``.
Entry 0 of each array is port 0 (write, narrow) and entry 1 is port 1 (read, narrow).
Only the read port's response is taken.

.. list-table:: ``cdfa_histogram`` store ports, for ``h0_`` and ``h1_``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - out
     - 2
     - Request of ports 0 and 1
   * - ``req_row``
     - out
     - 2 x 10
     - Row
   * - ``req_halves``
     - out
     - 2 x 2
     - One-hot half
   * - ``req_write``
     - out
     - 2
     - 1 on port 0, 0 on port 1
   * - ``req_wdata``
     - out
     - 2 x 256
     - Count word in bits 127:0 of port 0, zero on port 1
   * - ``req_grant``
     - in
     - 2
     - Grant of ports 0 and 1
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 256
     - Response of port 1, word in bits 127:0

A read request is held until granted. The write request keeps its row and half until
granted, but falls while it waits for a read of the same macro, and its data can change
while it waits, because the store takes them in the cycle of the grant.

Traffic and token rate
~~~~~~~~~~~~~~~~~~~~~~

The requirement is two tokens a cycle. The rate is counted while two tokens are offered
every cycle, from beat 256 of a frame of 4,000 beats to its last beat. ``make rates``
counts it at the token pins of ``cdfa``, with the design's stores (verification plan,
Rates at the ports). The unit testbench counts it at the pins of ``cdfa_token_in``, with
stores that grant every request that the unit's own ports do not block, and holds each
class to its bench minimum. The ranges are over seeds 1 to 1,000 at the ports and over
the default seed and seeds 1 to 1,000 in the unit testbench (run record Rates 2). A class
at full rate loses cycles only while its words are first read.

.. list-table::
   :header-rows: 1

   * - Class
     - Traffic
     - At the ports
     - Unit testbench
     - Bench minimum
   * - Coefficients
     - Rows 100 to 111 in random order, alphabets of 2, 3 and 4
     - 2.0
     - 2.0
     - 1.99
   * - One word
     - Row 200, symbols 0 to 7 at random
     - 2.0
     - 2.0
     - 1.99
   * - One count
     - Row 57, symbol 5, every token
     - 2.0
     - 2.0
     - 1.99
   * - 16 words in one bank
     - Rows 0, 3 to 45, symbols 0 to 7
     - 1.3908 to 1.5106
     - 1.388 to 1.522
     - 1.37
   * - 32 words in one bank
     - Rows 0, 3 to 93 in rotation, symbols 0 to 7
     - 0.4000
     - 0.400, and 0.500 on 54 seeds
     - 0.39
   * - Uniform
     - Any row of 0 to 767, any symbol
     - 0.4872 to 0.4914
     - 0.487 to 0.493
     - 0.48

The first three classes meet the requirement, and the other three miss it. The 16-word
class holds more words than the 12 entries, so a third of its words miss in turn. Every
token of the 32-word class misses and uniform traffic misses on most tokens. Each miss
needs a fill and the write-back of a dirty word, and both use the one read of the
entries. The fill takes that read in the cycle after its store grant, so a write-back
waits there as well as in the cycle of a read grant on its own macro. In the 32-word
class every entry is dirty and the victims run ten words behind the reads, often on the
same macro, so a beat of two misses takes five cycles. Why the unit testbench runs that
class at 0.500 on some seeds has not been traced.

Verification
~~~~~~~~~~~~

The unit testbench connects the three modules to behavioural H0 and H1 stores with
the store port timing, a frame control that clears a settled set after 40 cycles, and
a reference that counts every token of a frame. At each ``frame_settled`` it compares
all 12,288 counts of the set with the reference, and it checks ``frame_open``,
``frame_close`` and the sum of ``error_count_inc``. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=random``
     - 60 frames of mixed traffic, tokens in error, half beats, empty frames, headers
       inside frames, 20% of store requests refused, 10% of beats delayed
   * - ``+test=rates``
     - The six traffic classes above, one frame each, with their rate checked
   * - ``+test=saturate``
     - 72,000 tokens on row 9 that take one count past 65,535, then uniform traffic that
       evicts the word, then 200 more tokens on the saturated count, added in the fill
   * - ``+test=refused``
     - Row 0 counted, the cache filled with words of bank 2 until four are left dirty,
       then every read of set 0 refused for 40 cycles while twelve words of bank 1 miss.
       The store model fails any write that lowers a stored count
   * - ``+bad_reference``
     - Adds one to a count of the reference, so that the run must fail
