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
     - [167] end, [165] token error, [164:163] target, [162] refresh,
       [161:160] primary, [159:0] totals of C3 to C0 (C0 in bits 39:0)
   * - ``expect_bytes.hex``
     - 20 bits
     - [19] end, [18] lane, [17] last byte of the tile, [15:8] tile, [7:0] byte,
       in each lane's order
   * - ``expect_memory.hex``
     - 256 bits
     - 3,072 rows of the context memory after the case (no end entry)
