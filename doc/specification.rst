Narcissus-CDFA specification
============================

Narcissus-CDFA is the forward CDF adaptation pre-pass and entropy encoder of one AV1
encoder pipeline. It counts the symbols of a frame, scores the frame's counts against
four candidate CDF contexts, chooses the context that the frame starts from and whether
the frame's end context is saved, and then range-codes the frame's tiles on two lanes
with per-symbol CDF adaptation. It is one flat block, ``cdfa``, on ASAP7 with a
seven-layer stack (M1 to M7), clocked at 1.05 GHz.

The ports and registers are specified in the interface document, which is the reference
for verification. This document describes the design behind them. The bit-exact
reference model is ``model/cdfa_model.py``.

Frame schedule
--------------

A frame passes through four phases. Frames are numbered from 0 after each core reset.

Intake
   The frame opens with a header beat on the token stream (``tok_tuser`` high). Token
   beats follow, two tokens a beat, and ``tok_tlast`` marks the frame's last beat. The
   context mapper turns each token into a row (0 to 767) and a symbol (0 to 15), and
   the histogram unit adds one to the saturating count of that row and symbol in the
   frame's histogram set. Frame N uses set H(N mod 2).

Sweep
   The cost engine reads every row of the frame's histogram set and the same row of
   the four candidate sets C0 to C3, and sums count times cost for each of the 64
   candidate-symbol pairs of the row. The sweep clears the histogram set as it goes.

Decision
   At most 16 cycles after the last product of the sweep, the engine publishes the
   primary candidate, the refresh flag and the refresh target.

Encode
   The replay stream carries the frame's tokens again, tile by tile. Each lane codes
   one tile at a time, one symbol a cycle, starting every tile from the primary
   candidate's CDFs. When refresh is set, the frame's context-update tile adapts in
   the refresh target, and after the last tile the target is completed from the primary
   and written to memory over AXI.

Intake of frame N+1 overlaps the encode of frame N, into the other histogram set. The
sweep of frame N+1 starts when all of the following hold:

- every count of frame N+1 has been written to its set (no cached or in-flight word of
  that set remains);
- the encode of frame N has finished, including its refresh copy and its AXI save;
- C0 is loaded;
- no AXI load is active.

A header beat is accepted only while the set that the frame will use is clear. After
every core reset both histogram sets are cleared (256 cycles) before ``tok_tready``
rises, every candidate set is marked as not loaded, and the next frame is frame 0 in
set H0.

Token and header formats
------------------------

A token is 32 bits. Tokens on the token stream and on the replay stream share the
format. Fields marked replay only are ignored on the token stream.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``symbol``
     - Coded symbol, below the type's alphabet size
   * - 11:4
     - ``index``
     - Context index within the type
   * - 15:12
     - ``type``
     - CDF type, selects a context map entry
   * - 23:16
     - ``tile``
     - Tile number
   * - 24
     - ``start``
     - Replay only: first token of a tile
   * - 25
     - ``end``
     - Replay only: last token of a tile
   * - 31:26
     - reserved
     - Written as zero, ignored

The header beat carries the frame's controls in ``tok_tdata``. Its ``tok_tkeep`` is
ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``mask``
     - Bit k-1 allows Ck as the primary (k = 1 to 3). C0 is always allowed.
   * - 3
     - ``refresh_allowed``
     - The frame's end context is saved into ``target``
   * - 5:4
     - ``target``
     - Refresh target, 1 to 3. Zero with ``refresh_allowed`` is a header error.
   * - 15:8
     - ``update_tile``
     - The tile whose end context is saved
   * - 63:16
     - reserved
     - Written as zero, ignored

An intra or error-resilient frame sends ``mask`` = 0, so that only C0 can be chosen.

Context mapping
---------------

The context map has 16 entries, one for each type, written over APB. Entry t holds a
base row ``base[t]`` (0 to 767), a context count ``count[t]`` (0 to 256) and an
alphabet size ``nsyms[t]`` (2 to 16). A token maps to

   row = base[type] + index

and is in error when ``index >= count[type]``, ``row > 767``, ``symbol >= nsyms[type]``,
or ``nsyms[type]`` lies outside 2 to 16. A token in error is dropped: it is not counted
and not coded. It increments the error counter and sets the frame's ``token_error``
flag. The same map serves both streams.

Histogram
---------

A histogram set holds 768 rows of sixteen 16-bit counts. Count (r, s) is the number of
tokens of the frame with row r and symbol s, saturated at 65,535. Every count of a set is
zero when its frame's header is accepted.

Cost and decision
-----------------

A CDF row holds fifteen boundaries in slots 0 to 14 and the adaptation counter in slot
15, each in a 16-bit field. The boundaries are inverse cumulative probabilities in Q15
as AV1 stores them (``icdf[i] = 32768 - cdf[i]``), so they fall from slot 0 on. For
symbol s of a row:

- ``fl = 32768`` for s = 0, else ``icdf[s-1]``;
- ``fh = 0`` for s = 15, else ``icdf[s]``;
- ``diff = fl - fh`` (0 to 32768).

The cost of the symbol is log2(32768 / diff) in units of 1/16 bit, formed from the
position of the leading one and a 16-entry table:

- ``m`` = bit position of the leading one of ``diff`` (0 to 14);
- ``f`` = the four bits of ``diff`` below the leading one, zero-filled where
  ``m < 4`` (``f = (diff << 4 >> m) & 15``);
- ``cost = 16 * (15 - m) - T[f]`` for ``1 <= diff < 32768``, and ``cost = 255`` for
  ``diff <= 0`` (a row whose boundaries do not fall, taken as a 17-bit signed
  difference), and ``cost = 0`` for ``diff >= 32768``;
- ``T[f] = round(16 * log2(1 + f/16))`` = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14,
  15, 15 for f = 0 to 15.

The score of candidate c over a frame is the sum, over all rows r and symbols s, of
``count(r, s) * cost_c(r, s)``, an unsigned 40-bit total. Counts are never negative, so
the total cannot wrap (at most 768 x 16 x 65,535 x 255).

The candidates that may be chosen are C0, and each Ck (k = 1 to 3) whose ``mask`` bit is
set, that is loaded, and that is not the refresh target when ``refresh_allowed`` is set.
The primary is the candidate of lowest total among them, the lower index on a tie.

Refresh is set when ``refresh_allowed`` is set, ``target`` is 1 to 3 and the frame has
no ``token_error``. When ``refresh_allowed`` is set but refresh is not, the target is
marked as not loaded, because it no longer holds the context that software expects it
to hold. Because the target can never be the primary, the slot that a frame overwrites
is known when its header is sent, and a later frame's mask can refer to it before this
frame's decision is published.

Range coding
------------

Each tile is coded as AV1's multi-symbol arithmetic coder does, with a range ``rng`` of
16 bits, a window ``low`` and a bit counter ``cnt``. At the start of a tile
``low = 0``, ``rng = 32768`` and ``cnt = -9``. For symbol s of a row with alphabet size
n (N = n - 1), with ``fl`` and ``fh`` as above:

.. code-block:: text

   a = rng >> 8
   v = ((a * (fh >> 6)) >> 1) + 4 * (N - s)
   if s == 0:
       u = rng
   else:
       u = ((a * (fl >> 6)) >> 1) + 4 * (N - s + 1)
   low = low + (rng - u)
   rng = u - v

followed by normalization with ``d = 16 - bit_length(rng)`` and ``c = cnt``:

.. code-block:: text

   s = c + d
   if s >= 0:
       c = c + 16
       m = (1 << c) - 1
       if s >= 8:
           emit(low >> c); low = low & m; c = c - 8; m = m >> 8
       emit(low >> c)
       s = c + d - 24
       low = low & m
   low = low << d
   rng = rng << d
   cnt = s

Each value passed to ``emit`` is a byte with a carry in bit 8. At the end of a tile the
coder flushes:

.. code-block:: text

   c = cnt; s = c + 10; m = 0x3FFF
   e = ((low + m) & ~m) | (m + 1)
   if s > 0:
       n = (1 << (c + 16)) - 1
       repeat: emit(e >> (c + 16)); e = e & n; s = s - 8; c = c - 8; n = n >> 8
       until s <= 0

The tile's bytes are the emitted values after carry propagation: each carry adds one to
the bytes before it, from the nearest back. The lane resolves carries in flight by
holding the last byte below 0xFF and counting the 0xFF bytes after it.

The restructured form that the lane computes in one cycle is equal to the above:
with ``b = fl >> 6`` (512 for s = 0) and ``c6 = fh >> 6``,

.. code-block:: text

   rng' = ((a * (b - c6) + (a & 1) * ((c6 & 1) - (b & 1))) >> 1) + k + z

where ``k = 4`` and ``z = 0`` for s > 0, and ``k = -4 * N`` and ``z = rng & 0xFF`` for
s = 0. ``b - c6`` and ``k`` do not depend on ``rng`` and are formed a cycle earlier.

CDF adaptation
--------------

After coding symbol s, the row is adapted as AV1 does, with ``count = slot 15``:

.. code-block:: text

   rate = 3 + (count > 15) + (count > 31) + min(floor(log2(n)), 2)
   for i in 0 .. n - 2:
       if i < s:  icdf[i] = icdf[i] + ((32768 - icdf[i]) >> rate)
       else:      icdf[i] = icdf[i] - (icdf[i] >> rate)
   count = count + (count < 32)

Slots n - 1 to 14 are not changed. The next symbol on the same row, in the next cycle,
sees the adapted row.

Tiles, lanes and refresh
------------------------

The low token of a replay beat belongs to lane 0 and the high token to lane 1. A lane
codes its tokens in order. A tile starts with a token that has ``start`` set and ends
with one that has ``end`` set (a one-token tile has both). Every tile starts from the
primary's rows, with every row's adaptation counter at zero, and never sees a row adapted
by another tile.

When refresh is set, the tile numbered ``update_tile`` adapts its rows in the refresh
target instead of its lane's working store. The set of rows that this tile touched is
kept until the refresh copy ends. When both lanes have finished the frame's last tile,
every row of the target that the tile did not touch is copied from the primary, every
row of the target gets a zero adaptation counter, the target is saved over AXI at its
address, and the target is marked as loaded. If no tile of the frame carries
``update_tile``, the saved context is the primary's with zero counters.

A frame's replay ends with ``rpl_tlast``. No beat holds tokens of two frames.

Byte stream
-----------

A lane's bytes for a tile leave on the byte stream in beats of up to eight bytes, the
first byte in bits 7:0, ``byt_tkeep`` contiguous from bit 0, ``byt_tdest`` the lane and
``byt_tuser`` the tile. The last beat of a tile has ``byt_tlast`` set. Beats of the two
lanes interleave, and beats of one lane keep their order.

Context memory
--------------

Each candidate set has a base address aligned to 512 bytes, the length of one burst, so
that no burst crosses a 4 KB boundary. Row r of the set lies at base + 32 r, as
sixteen 16-bit fields in slot order, slot 0 in bits 15:0. A load reads the 768 rows in
48 bursts of 16 beats, and a save writes them the same way. A load clears the set's
loaded bit when it starts, and sets it when every beat has returned with OKAY. An error
response leaves the set not loaded and is reported in the status.

Loads are held while a sweep is active or its decision is not yet published, and a
sweep does not start while a load is active. While a frame encodes or saves, a load into
its primary or its refresh target is held until the save ends. Loads of other sets
proceed.

Memories
--------

All 48 macros are ``fakeram_256x128`` (256 words of 128 bits, one port). A macro has no
write mask and returns the old word on a write, and its read data are valid only in the
cycle after the read.

Every 768-row table is one store of six macros, two to a bank. Row r lies in bank
r mod 3 at word w = r div 3. Half h of the row (slots or counts 0 to 7 for h = 0, 8 to 15
for h = 1) lies in macro h xor w[0] of the bank. Macro m of a store is bank m div 2,
position m mod 2. Within a half, field j (0 to 7) is in bits 16 j + 15 : 16 j.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Holds
   * - H0, H1
     - 12
     - Histogram sets
   * - C0
     - 6
     - Default CDFs
   * - C1, C2, C3
     - 18
     - Saved frame-end contexts
   * - L0, L1
     - 12
     - Each lane's working CDFs

.. include:: spec/units.rst
.. include:: spec/stores.rst
.. include:: spec/histogram.rst
.. include:: spec/cost.rst
.. include:: spec/lane.rst
.. include:: spec/context.rst
.. include:: spec/clocking.rst
.. include:: spec/floorplan.rst

Planned size
------------

The unit sizes of the plan were estimates made before the first synthesis. At S = 8
they add up to 50,600 cells and the 48 macros, and the requirements expected about
48,000 placed instances at that S and about 79,000 at S = 32. The design at S = 8, the
smallest value of the range, is more than twice that size.

The synthesized netlist of the frozen RTL, as sign-off 4 read it, holds 111,922
standard cells and the 48 macros, 24,216 of the cells registers. The count of 111,860
that the run records give for commit ``abe0ae6`` is that of the RTL before its last
change. Route 3 takes the netlist to 134,744 cells, macros included, without its
17,884 taps and 363,580 fill and decap cells. The RTL with the drain behind the next tile
(commit ``e72c80f``) synthesizes to 111,656 cells (sign-off 5); the table below counts
the netlist of route 3.

The table is written by ``scripts/count_units.py``:

.. code-block:: text

   python3 scripts/count_units.py --synth build/cdfa/synth/cdfa.v --routed build/cdfa/final/cdfa.v

Synthesis flattens the design. Registers, clock gates and macros keep their
hierarchical names (``u_lane1.u_cache...``), but the gates between them do not, so the
script gives each unnamed gate to the unit that most of its fan-out reaches, through
buffers and other unnamed gates. A gate that feeds two units is counted once, in the
larger share, so the border between units is approximate. Cells that the layout adds
are known by their name prefixes: ``rebuffer``, ``remap``, ``load_slew`` and ``input``
for repair, ``hold`` for hold buffers, ``clkbuf`` and ``clk_`` for the clock tree, and
``u_icg_`` after a clock gate's name for the tree's copies of that gate. The Routed
column counts, in the same way, the synthesized cells that each unit keeps after
resizing and repair.

.. list-table::
   :header-rows: 1

   * - Cells
     - Planned
     - Synthesized
     - Registers
     - Clock gates
     - Routed
   * - Token intake
     - 1,000
     - 552
     - 226
     - 0
     - 554
   * - Context mappers (token and replay)
     - 1,000
     - 1,716
     - 112
     - 0
     - 1,708
   * - Histogram
     - 7,000
     - 10,991
     - 2,482
     - 100
     - 10,568
   * - Score slices (8)
     - 9,200
     - 6,167
     - 1,000
     - 8
     - 6,077
   * - Cost engine without its slices
     - 1,500
     - 4,404
     - 1,059
     - 0
     - 4,370
   * - Lanes (2)
     - 18,000
     - 43,217
     - 9,284
     - 66
     - 42,044
   * - of which lane row caches
     -
     - 36,085
     - 7,666
     - 66
     - 35,075
   * - of which lane range coders
     -
     - 2,265
     - 372
     - 0
     - 2,212
   * - of which lane byte packing
     -
     - 4,867
     - 1,246
     - 0
     - 4,757
   * - Replay intake
     - 800
     - 1,501
     - 991
     - 24
     - 1,494
   * - Byte output
     - 800
     - 1,894
     - 498
     - 0
     - 1,785
   * - Context store control
     - 1,200
     - 7,079
     - 2,524
     - 6
     - 7,137
   * - AXI4 manager
     - 2,500
     - 4,219
     - 1,410
     - 0
     - 4,184
   * - Registers and crossings
     - 2,000
     - 6,013
     - 1,900
     - 0
     - 5,998
   * - Frame control
     - 800
     - 637
     - 196
     - 0
     - 640
   * - Stores (8), without macros
     - 4,800
     - 23,417
     - 2,534
     - 0
     - 22,362
   * - of which histogram stores H0 and H1
     -
     - 6,138
     - 532
     - 0
     - 5,936
   * - of which candidate stores C0 to C3
     -
     - 12,506
     - 1,532
     - 0
     - 12,005
   * - of which lane stores L0 and L1
     -
     - 4,773
     - 470
     - 0
     - 4,421
   * - Port logic at the top level
     -
     - 113
     - 0
     - 0
     - 132
   * - Logic that drives nothing
     -
     - 0
     - 0
     - 0
     - 6
   * - Tie cells
     -
     - 2
     - 0
     - 0
     - 200
   * - SRAM macros
     - 48
     - 48
     - 0
     - 0
     - 48
   * - Repair buffers and remapped gates
     -
     - 0
     - 0
     - 0
     - 18,098
   * - Hold buffers
     -
     - 0
     - 0
     - 0
     - 4,647
   * - Clock tree buffers
     -
     - 0
     - 0
     - 0
     - 2,452
   * - Clock gate copies
     -
     - 0
     - 0
     - 0
     - 240
   * - Total
     - 50,648
     - 111,970
     - 24,216
     - 204
     - 134,744

The lanes take 39% of the synthesized cells, and their row caches alone 36,085. A
cache holds its rows in flops (3,833 registers a lane) with the hit, victim and
forwarding logic around them, where the plan had allowed 9,000 cells for a whole lane.
The stores take 23,417 cells against 4,800 planned, because every macro input is an
AND-OR over the store's ports for 128 data bits, the address and the enables, and the
read data are registered in the channel. The histogram's 12-word count cache, the
context store's per-store request copies, and the two copies of the
configuration image in the register unit are the other large excesses. The score slices
are below the plan, at 771 cells a slice.

Scan adds no cell, because the floorplan stage swaps every flop except the 20 of the
synchronizers for a scan flop one for one. It raises the standard-cell area from
15,259 um2 to 18,394 um2, the area from which the outline was computed. Synthesis
places 204 clock gates, and the clock tree adds 240 copies of them and 2,452 buffers.
Repair adds 18,098 buffers and remapped gates and hold fixing 4,647 buffers. With
198 added tie cells, the layout adds 25,635 cells in all.

RTL freeze
----------

The RTL was frozen at commit ``6289bd2``. Its synthesis has 111,922 cells and
18,394.4 um2 of standard cells, and the outline computed from that area (core
423.792 um x 340.200 um, die 428.112 um x 344.520 um, 147,493 um2 of die) is fixed: the
floorplan plans for that area whatever a later netlist measures. A later RTL change
needs a reason from a report, a review finding or a failing test, and is listed with
that reason in the run records.

One change has been made since. The update tile's drain runs behind the next tile
(commit ``e72c80f``), for the failing goal ``bench_lane_rate`` of sign-off 4 (workload
0.9966 against at least 1.0), with the two fixes that the drain rows of the design
review give (run records Lane rates 2 and 3, and Lane drain). The RTL is frozen again at
commit ``e72c80f``.
