Case files
----------

The reference model writes each case into its own folder under ``tests/cases``. Every
file is read with ``$readmemh``, holds one fixed-width entry a line, begins with a
comment that names its generator, and ends with an entry whose top bit is set. Set k
of the context memory has base address 0x0010_0000 + 0x8000 k, and row r of set k is
entry 768 k + r of a memory image.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Fields
   * - ``apb.hex``
     - 48 bits
     - [47] end, [43:32] address, [31:0] data: register writes after reset, in order
   * - ``loads.hex``
     - 8 bits
     - [7] end, [1:0] set: loads to run, in order, before the first frame
   * - ``memory.hex``
     - 256 bits
     - 3,072 rows of the context memory before the case (no end entry)
   * - ``tokens.hex``
     - 80 bits
     - [79] end, [73] ``tuser``, [72] ``tlast``, [71:64] ``tkeep``, [63:0] ``tdata``
   * - ``replay.hex``
     - 80 bits
     - The same layout for the replay stream, [73] zero
   * - ``expect_frames.hex``
     - 168 bits
     - [167] end, [166] header error, [165] token error, [164:163] target, [162] refresh,
       [161:160] primary, [159:0] totals of C3 to C0 (C0 in bits 39:0)
   * - ``expect_bytes.hex``
     - 20 bits
     - [19] end, [18] lane, [17] last byte of the tile, [15:8] tile, [7:0] byte,
       in each lane's order
   * - ``expect_memory.hex``
     - 256 bits
     - 3,072 rows of the context memory after the case (no end entry)

The end entry has every other bit zero and is not a beat, write, load or result. The
generated files are rebuilt by ``python3 model/make_cases.py`` from fixed seeds, and
``python3 model/test_model.py`` checks them against the model.

Entries in detail
~~~~~~~~~~~~~~~~~

Every case writes ``SET_BASE[0]`` to ``SET_BASE[3]`` with the addresses above and all 16
``MAP`` entries. A header beat has ``tkeep`` 0xFF. Token beats carry the same token words
as the replay, with their ``start`` and ``end`` bits, which the token stream ignores. A
frame's tokens are sent on the token stream in tile order. A frame's last token beat has
``tlast`` set, except in a frame that the next header closes.

In ``expect_frames.hex`` the target is the header's ``target`` when ``refresh_allowed``
is set and the header has no error, and zero otherwise. Refresh can be clear with a
nonzero target, after a token error. The total of a set that the case has neither
loaded nor saved before the frame is written as 0xFF_FFFF_FFFF, because the set holds
whatever the store held before the case. No sweep can reach that value (the largest
total is 768 x 16 x 65,535 x 255), and the testbench does not compare it.

``expect_bytes.hex`` holds every byte of lane 0 in order, then every byte of lane 1.
The order between the lanes is free.

Rules the model follows
~~~~~~~~~~~~~~~~~~~~~~~

The model takes these rules where the specification leaves a point open. The RTL must
follow them too.

- The cost table is ``T[f] = round(16 * log2(1 + f/16))``, which is 0, 1, 3, 4, 5, 6, 7,
  8, 9, 10, 11, 12, 13, 14, 15, 15 for f = 0 to 15. Every cost is then 0 to 255, and
  only ``diff = 32768`` costs 0.
- A header with ``refresh_allowed`` set and ``target`` zero is a header error. It also
  sets the frame's token error flag. The frame runs as if ``refresh_allowed`` were
  clear: C0 stays allowed, refresh is clear, the target is zero, and no set changes its
  loaded bit.
- The decision of a frame sees the loaded bits as the previous frame's refresh left
  them, because a sweep starts only after the previous frame's save.
- A replay token in error is dropped with its ``start`` and ``end`` bits, so a token
  that opens or closes a tile must not be in error. The model rejects such a case.
- A token in error is counted in ``ERRORS`` on each stream that carries it, so the
  ``errors`` case adds 42 to the count.
- Tile numbers are unique within a frame.
- A frame may be empty: its header beat has ``tok_tlast`` set. Its replay is one beat
  with ``rpl_tkeep`` zero and ``rpl_tlast`` set. The sweep gives every loaded set a total
  of zero, so C0 is the primary.
- In every case's context memory, a row used with an alphabet of n symbols holds zero in
  slots n - 1 to 14 (``icdf[n-1] = 0``, as AV1 stores it) and boundaries that fall from
  slot 0 on, with at least 16 between neighbours. The coder never sees a boundary of
  32768 in slot 0.

Cases
~~~~~

Every case uses one context map. Types 0 to 8 cover rows 0 to 767 once, with alphabets
of 2, 3, 4, 5, 8, 11, 13, 16 and 6 symbols (type 8 has base 700 and count 256, so its
indices from 68 on give rows above 767). Types 9 to 15 exist to produce errors: type 9
has count 0, types 10 and 11 have alphabets of 1 and 17, and types 12 to 15 are zero.
Unless a row below says otherwise, the sets hold CDFs fitted to three different symbol
distributions (C1 to C3) and a mildly skewed default (C0), with zero counters.

.. list-table::
   :header-rows: 1

   * - Case
     - Loads
     - Frames
     - Contents
   * - ``workload``
     - C0 to C3
     - 6
     - Four to six tiles a frame over both lanes, 14,712 tokens in all (1,914, 2,417,
       2,959, 1,905, 2,518 and 2,999 a frame, tiles of 380 to 620 tokens). Each tile
       runs blocks of 16 to 64 tokens over three to eight rows spread over the three
       banks, with the same row repeated on about half of the tokens. Masks 0, 7, 3, 7, 6
       and 5, refresh into C3 (frame 2, update tile 2) and C1 (frame 4, update tile 0).
       The primaries are C0, C2, C1, C0, C2 and C0.
   * - ``stall``
     - C0 to C3
     - 6
     - Frames 0 and 1 have 480 tokens in two tiles. Each tile cycles over 24 or 32
       distinct rows of one bank with no row repeated back to back, and frame 0 opens on
       row 0. One tile of frame 1 sends all 16 symbols of the 16-symbol rows of bank 0,
       so both halves of their histogram words are counted. Frame 1 saves C2. Frame 2
       is lane 0 alone on random reuse of nine rows (800 tokens), frame 3 lane 1 alone
       on the least likely symbols of six 16-symbol rows (800 tokens), frame 4 lane 0
       alone on random reuse of twelve rows (600 tokens), and frame 5 lane 1 alone on a
       rotation of sixteen rows over all banks (480 tokens).
   * - ``refresh``
     - C0 to C2
     - 2
     - Frame 0 has four tiles, update tile 0 and then tile 2 on lane 0, tiles 1 and 3 on
       lane 1, refresh into C2 with C1 as the primary. C1 holds counter 7 in every row.
       Row 10 appears only in tile 0, whose last two tokens are on row 10, and row 20 only
       in tile 2. The saved C2 holds row 10 as tile 0 adapted it and row 20 equal to C1's,
       both with counter zero. Frame 1 allows only C2 and chooses it.
   * - ``candidates``
     - C0
     - 5
     - Frame 0 masks in C1 to C3, which are not loaded, and saves C1. Frame 1 is a key
       frame (mask 0) on which C1 scores lowest, and saves C2. In frame 2 the refresh
       target C1 scores lowest and C0 is chosen. Frame 3 has a token error with refresh
       allowed into C2, so refresh is clear and C2 is no longer loaded. In frame 4, C2 is
       masked in and scores lowest but is not chosen. C3 is never loaded.
   * - ``framing``
     - C0 to C3
     - 8
     - A one-tile frame of 41 tokens on lane 0 (lane 1 idle, half beats on both
       streams). A three-tile frame of 23, 57 and 31 tokens in which each pair of tiles
       starts on a fresh replay beat, so half beats fall inside the frame, with token
       beats holding one token (``tkeep`` 0x0F and 0xF0) inside the frame, refresh into
       C1 with update tile 2. A six-tile frame in which lane 0 ends tile 2 and starts
       tile 4 on row 31 in consecutive tokens. A frame whose last token is on row 0. An
       empty frame. A two-tile frame after it. A two-tile frame with refresh allowed
       into C3 whose last beat has no ``tlast``, so the next header closes it with a
       token error and C3 is no longer loaded. A last frame on which C3 would score
       lowest.
   * - ``errors``
     - C0 to C2
     - 5
     - Frame 0 has ten tokens in error in each of its two tiles (20 on each stream):
       index not below the count, row above 767, symbol not below the alphabet, and
       alphabets of 0, 1 and 17. Refresh is allowed into C1, so refresh is clear and C1 is
       no longer loaded. Frame 1 has a header error. Frame 2 has 66,000 tokens in two
       tiles of 33,000 (33,000 beats on each stream), 65,890 of them on row 150 symbol 1,
       so that count saturates at 65,535. Frames 3 and 4 have header 0x37 (mask 7,
       ``refresh_allowed`` clear, target 3) and two tiles of 40 tokens, and tile 0 of
       frame 4 has one more token, in error (index not below the count). Both frames
       choose C0 with the target zero, and frame 4 has a token error.
   * - ``drain_race``
     - C0 to C2
     - 1
     - Lane 0 codes the update tile, 60 tokens on eight rows that are all dirty when it
       ends, so that its drain writes the refresh target C2 behind the tile, with row 0,
       which takes the last way, written last. Lane 1 codes a tile of eight tokens. C1
       holds counter 7 in every row, the mask allows C1 besides C0, and refresh is allowed
       into C2.
   * - ``reset``
     - C0, C1, C3
     - 2
     - Two frames of two tiles (115 and 114 tokens). Frame 1 saves C2.
   * - ``first_touch``
     - C0 to C3
     - 2
     - Each lane takes the 24 row groups of 32 rows in turn, twelve a frame, lane 1
       twelve groups behind lane 0. For each group a tile of 24 tokens on the group's
       first eight rows is followed on the same lane by a tile of 64 tokens, 40 on row 5
       (row 700 for group 0) and then 24 on the same eight rows.
