Units
-----

Every unit below is one module in one file, and every module runs in ``clk`` except
``cdfa_apb_regs``, which holds both sides of the register crossing. Every unit has the
synchronous, active-high core reset ``rst`` from ``cdfa_reset_sync``. Shared constants
and the row-to-macro mapping are in the package ``cdfa_pkg``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``cdfa_token_in``
     - ``u_token_in``
     - Skid buffer on the token stream
   * - ``cdfa_context_map``
     - ``u_token_map``, ``u_replay_map``
     - Context field to row, alphabet size and error, one pipeline stage
   * - ``cdfa_histogram``
     - ``u_histogram``
     - Count cache, read-modify-write of counts, same-word merge, frame boundaries
   * - ``cdfa_cost_engine``
     - ``u_cost_engine``
     - Sweep sequencer, clear of the swept set, totals and decision
   * - ``cdfa_score_slice``
     - S, inside the cost engine
     - One candidate-symbol product a cycle, three-stage multiply-accumulate
   * - ``cdfa_replay_in``
     - ``u_replay_in``
     - Skid buffer and per-lane token queues
   * - ``cdfa_lane``
     - ``u_lane0``, ``u_lane1``
     - Row cache, CDF adaptation, range coder, carry resolution, byte packing
   * - ``cdfa_byte_out``
     - ``u_byte_out``
     - Merges the lanes' byte beats onto the byte stream
   * - ``cdfa_context_store``
     - ``u_context_store``
     - Candidate set access for lanes, AXI loads and saves, refresh copy, loaded bits
   * - ``cdfa_axi_manager``
     - ``u_axi_manager``
     - AXI4 bursts for loads and saves, error capture
   * - ``cdfa_apb_regs``
     - ``u_apb_regs``
     - APB4 registers and the crossings between ``pclk`` and ``clk``
   * - ``cdfa_frame_ctrl``
     - ``u_frame_ctrl``
     - Histogram set states, phase sequencing, load holds
   * - ``cdfa_store``
     - ``u_store_h0``, ``u_store_h1``, ``u_store_c0`` to ``u_store_c3``, ``u_store_l0``, ``u_store_l1``
     - Six macros, row-to-macro mapping, port priority, read-data registers
   * - ``cdfa_sram_256x128``
     - six in each store
     - The macro ``fakeram_256x128``
   * - ``cdfa_clock_gate``
     - where a register group idles
     - Integrated clock gate, test enable tied to ``scan_en``
   * - ``cdfa_sync``
     - in ``cdfa_apb_regs``
     - Two-flop synchronizer
   * - ``cdfa_reset_sync``
     - ``u_core_reset``, ``u_apb_reset``
     - Reset synchronizer, asynchronous assertion is not used: the output is synchronous

Store ports
~~~~~~~~~~~

A store has ``NPORTS`` request ports with fixed priority, port 0 highest. A wide port
accesses one or both halves of a row at once, with half h of the data in bits
128h + 127 : 128h. A narrow port accesses exactly one half, with the data in bits 127:0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``req_valid[p]``
     - in
     - Request, held until granted
   * - ``req_row[p]``
     - in
     - Row, 0 to 767
   * - ``req_halves[p]``
     - in
     - Bit h requests half h (one-hot on a narrow port)
   * - ``req_write[p]``
     - in
     - Write, else read
   * - ``req_wdata[p]``
     - in
     - 256 bits
   * - ``req_grant[p]``
     - out
     - Granted in this cycle: no port of higher priority uses one of the same macros
   * - ``rsp_valid[p]``
     - out
     - Read data of the request granted two cycles earlier
   * - ``rsp_data[p]``
     - out
     - 256 bits, from the store's read-data register
   * - ``init_valid``, ``init_word``
     - in
     - Writes zero to word ``init_word`` of all six macros, ahead of every port

Port assignment:

.. list-table::
   :header-rows: 1

   * - Store
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - H0, H1
     - histogram write, narrow
     - histogram read, narrow
     - sweep read, narrow
     - sweep clear write, narrow
   * - C0 to C3
     - context store, wide
     - sweep read, narrow
     -
     -
   * - L0, L1
     - lane write, wide
     - lane read, wide
     -
     -

The frame control drives ``init_valid`` of H0 and H1 for the 256 cycles after a core
reset.

Intake path
~~~~~~~~~~~

``cdfa_token_in`` presents each accepted beat as ``valid``, ``ready``, ``header``,
``data[63:0]``, ``keep[1:0]`` (``tok_tkeep`` bits 0 and 4) and ``last``.
``cdfa_context_map`` takes such a beat and one cycle later presents, for each token i,
``tok_valid[i]``, ``row[i]``, ``sym[i]``, ``nsyms[i]``, ``error[i]``, ``tile[i]``,
``start[i]`` and ``end[i]``, and for a header beat the decoded fields ``mask``,
``refresh_allowed``, ``target``, ``update_tile`` and ``header_error``. It reads the
context map from the configuration image.

``cdfa_histogram`` takes mapped beats and reports to the frame control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``set_clear[1:0]``
     - in
     - Set k is clear, so a header for it can be accepted
   * - ``frame_open``
     - out
     - Pulse: a header was accepted, with its fields and set
   * - ``frame_close``
     - out
     - Pulse: the frame's last beat was accepted, with ``token_error`` and the token count
   * - ``frame_settled``
     - out
     - Pulse: every count of the closed frame is in its set
   * - ``error_count_inc[1:0]``
     - out
     - Tokens in error in this cycle

Sweep and decision
~~~~~~~~~~~~~~~~~~

The frame control starts a sweep with ``sweep_start``, ``sweep_set`` and
``sweep_allowed[3:0]`` (bit 0 always set). The cost engine reads half rows in the order
row 0 half 0, row 0 half 1, row 1 half 0 and so on, clears each half a cycle after
reading it, and answers with ``decision_valid`` (a pulse), ``decision_primary[1:0]``
and ``totals[4][40]``. ``sweep_done`` pulses when the last clear is written. The engine also holds three
counters of the last sweep for the registers: ``sweep_cycles[15:0]`` (first product to
last, inclusive), ``sweep_latency[15:0]`` (first read to first product) and
``decision_cycles[7:0]`` (last product to ``decision_valid``).

Encode
~~~~~~

The frame control starts an encode with ``enc_start`` and holds ``enc_primary``,
``enc_refresh``, ``enc_target`` and ``enc_update_tile`` until it ends. ``cdfa_replay_in``
accepts replay beats only while ``enc_accept`` is high, and pulses ``replay_end`` when
the frame's last beat has been accepted. Each lane takes tokens from its queue as
``valid``, ``ready``, ``row``, ``sym``, ``nsyms``, ``start``, ``end`` and ``tile``, and
reports ``idle`` when its queue, pipeline, write-back queue and byte buffer are empty.

A lane reaches the candidate sets through the context store:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cs_req_valid``
     - lane to store
     - Request, held until granted
   * - ``cs_req_row``
     - lane to store
     - Row
   * - ``cs_req_target``
     - lane to store
     - 0: read the primary, 1: read or write the refresh target
   * - ``cs_req_write``, ``cs_req_wdata``
     - lane to store
     - Write a whole row (target only)
   * - ``cs_req_grant``
     - store to lane
     - Granted in this cycle
   * - ``cs_rsp_valid``, ``cs_rsp_data``
     - store to lane
     - Read data, in request order

Reads of one primary row by both lanes in one cycle are served by one store read.
Writes to the target mark the row in the touched map.

When ``replay_end`` has been seen and both lanes are idle, the frame control starts
the refresh with ``refresh_start`` if refresh is set, and the context store answers
with ``refresh_done`` once the target is complete and saved. Loads arrive from the
register crossing as ``load_valid``, ``load_set`` and ``load_ready``. The frame control
gives ``load_hold[3:0]``, and the context store reports ``loaded[3:0]``,
``load_active``, ``load_done`` and ``load_error``.

Context store and AXI manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context store starts a load with ``ld_start`` and ``ld_base``, takes rows in order
as ``ld_valid``, ``ld_ready`` and ``ld_data[255:0]``, and sees ``ld_done`` with
``ld_error``. A save is ``sv_start`` and ``sv_base``, rows in order as ``sv_valid``,
``sv_ready`` and ``sv_data[255:0]``, then ``sv_done`` with ``sv_error``.
