Narcissus-CDFA interface
========================

This document gives what is seen at the ports and registers of ``cdfa``. The formats
of tokens, headers and context rows, and the coding rules, are those of the
specification. It describes releases 1.5 and 1.4, which have the same ports and registers.

Release 1.3 differs in four points. ``SET_BASE`` keeps bits 31:5, so a base that is
not 512-byte aligned gives bursts that cross a 4 KB boundary. ``DECISION`` bits 5:4 show
the header's target whatever ``refresh_allowed`` and the header error hold. After both
resets with ``rst_n`` released first, the core gets no configuration image until the
next configuration write, and the status copies can read as cleared during a core
reset. Release 1.2 differs further in the ``LOAD`` write that finds an earlier command
waiting on the core's side of the crossing, which there waited with ``apb_pready`` low
until that command's load started, and in ``STATUS`` bit 5, which there showed only a
command held for its set and not one waiting behind a running load.

Ports
-----

Every port is a scalar or a packed vector, and every port is registered close to its
pin. Streams follow AXI4-Stream, the context memory port AXI4 and the register port
APB4.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 0.952 ns
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Scan chain outputs
   * - ``tok_tvalid``, ``tok_tready``
     - in, out
     - 1, 1
     - clk
     - west
     - Token stream handshake
   * - ``tok_tdata``
     - in
     - 64
     - clk
     - west
     - Token 0 in bits 31:0, token 1 in 63:32, or a header
   * - ``tok_tkeep``
     - in
     - 8
     - clk
     - west
     - Bit 0 qualifies token 0 and bit 4 token 1. Each group of four bits is all ones
       or all zeros.
   * - ``tok_tlast``
     - in
     - 1
     - clk
     - west
     - Last beat of a frame
   * - ``tok_tuser``
     - in
     - 1
     - clk
     - west
     - Header beat
   * - ``rpl_tvalid``, ``rpl_tready``
     - in, out
     - 1, 1
     - clk
     - west
     - Replay stream handshake
   * - ``rpl_tdata``
     - in
     - 64
     - clk
     - west
     - Lane 0 token in bits 31:0, lane 1 token in 63:32
   * - ``rpl_tkeep``
     - in
     - 8
     - clk
     - west
     - Bit 0 qualifies the lane 0 token and bit 4 the lane 1 token. Each group of four
       bits is all ones or all zeros.
   * - ``rpl_tlast``
     - in
     - 1
     - clk
     - west
     - Last beat of a frame's replay
   * - ``byt_tvalid``, ``byt_tready``
     - out, in
     - 1, 1
     - clk
     - east
     - Byte stream handshake
   * - ``byt_tdata``
     - out
     - 64
     - clk
     - east
     - Up to eight bytes, first in bits 7:0
   * - ``byt_tkeep``
     - out
     - 8
     - clk
     - east
     - Valid bytes, contiguous from bit 0
   * - ``byt_tlast``
     - out
     - 1
     - clk
     - east
     - Last beat of a tile
   * - ``byt_tdest``
     - out
     - 1
     - clk
     - east
     - Lane
   * - ``byt_tuser``
     - out
     - 8
     - clk
     - east
     - Tile
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk
     - north
     - Read address handshake
   * - ``axi_araddr``
     - out
     - 32
     - clk
     - north
     - Read address
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - clk
     - north
     - 15, 5 (32 bytes) and INCR
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - clk
     - north
     - Read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - clk
     - north
     - Read data, one context row a beat
   * - ``axi_rresp``, ``axi_rlast``
     - in
     - 2, 1
     - clk
     - north
     - Read response and last beat
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - north
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 32
     - clk
     - north
     - Write address
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - clk
     - north
     - 15, 5 and INCR
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - north
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - clk
     - north
     - Write data, one context row a beat
   * - ``axi_wstrb``, ``axi_wlast``
     - out
     - 32, 1
     - clk
     - north
     - All ones, and last beat
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - north
     - Write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - north
     - Write response
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - pclk
     - south
     - APB4 access control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - pclk
     - south
     - Write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - south
     - Access end and error
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - south
     - Interrupt, active high level

Registers
---------

.. include:: spec/registers.rst

Resets
------

.. include:: spec/resets.rst

Requests that meet
------------------

.. include:: spec/collisions.rst
