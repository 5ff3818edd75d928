Narcissus-CDFA verification
===========================

The top-level testbench ``cdfa_tb`` drives ``cdfa`` only at its ports and checks every
result against the reference model's cases. It was written from the specification and
the interface document, without reference to the RTL. The design is instantiated once,
as ``dut``, with its default parameters, and the bench uses no DPI, writes no file and
reaches into no module of the design.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``cdfa_tb``
     - Clocks, resets, case loading, run sequencing, frame and memory checks, figures
   * - ``cdfa_tb_stream_source``
     - Token and replay stream driver, with valid gaps, stall windows, per-frame release
       and the rate counters
   * - ``cdfa_tb_byte_monitor``
     - Byte stream sink and checker, with ready gaps and stall windows
   * - ``cdfa_tb_axi_memory``
     - AXI4 subordinate holding the 3,072-row context memory, each set at an address that
       the bench can move, with random latency per burst, ready and valid gaps, stall
       windows and SLVERR injection per set
   * - ``cdfa_tb_apb_manager``
     - APB4 manager, one access at a time, with the wait-state limit of each access and a
       time-out
   * - ``cdfa_tb_reset_checker``
     - Port checks while ``rst_n`` is low and during the 256-cycle clear after it

``clk`` runs at the period given by ``+period_ns`` (0.952 ns in sign-off). ``pclk``
runs at 10 ns and starts 3.217 ns into the run, so its edges drift against ``clk``
through every phase. The APB manager drives 1 ns after a ``pclk`` edge and samples
``apb_pready`` at the falling edge. Streams and the AXI model drive and sample on
``clk`` edges.

Each run selects its case by ``+test=NAME``. ``+case=NAME`` replaces the case, and
``+case_dir=PATH`` reads the case files from another folder.
``+seed=N`` seeds every random choice (default 1). The last line of a run is
``BENCH PASS`` or ``BENCH FAIL``, every error prints a line that starts with
``BENCH ERROR`` and gives the reason, and a watchdog ends a run that has not finished
after 0.4 ms of simulated time (0.8 ms for ``both_resets`` and ``backpressure``) with
``BENCH FAIL``.

Checks of every run
-------------------

Every run resets both domains, reads ``ID`` and ``PARAMS``, writes the case's register
writes and ``IRQ_ENABLE`` bit 0, runs the case's loads (each one waited for through
``STATUS``, except in the ``refresh``, ``drain_race`` and ``first_touch`` runs, which
write them back to back), and then offers the token stream continuously. The replay of
frame N is offered once the bench has read frame N's decision, so that no decision can
be overwritten before it is read.

Every ``LOAD`` write follows the retry rule (interface document, Registers). After
``apb_pslverr`` the bench reads ``STATUS``, polls until bit 6 reads 0 if the core was in
reset and until bit 5 reads 0 otherwise, and writes the command again. A command not
taken after 40 rejected writes fails the run.

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - Bytes
     - Every byte of every tile of each lane, in that lane's order, with its tile number
       and with ``byt_tlast`` exactly on the last byte of each tile. Beat boundaries and
       the order between lanes are free. ``byt_tkeep`` must be contiguous from bit 0,
       and a beat must not change while it waits for ``byt_tready``.
   * - Decisions
     - After each ``IRQ_STATUS`` decision event, ``DECISION`` must name the frame and
       match the expected primary, refresh, target, token error and header error, and
       ``TOTAL_LO`` and ``TOTAL_HI`` must match the four expected totals. A total that
       the case marks as not comparable (a set never loaded or saved) is skipped.
   * - Context memory
     - After the last byte, with ``STATUS`` showing no encode and no load, and the AXI
       model idle, all 3,072 rows must equal the case's expected memory.
   * - AXI protocol
     - Bursts of 16 beats of 32 bytes, INCR, inside the memory, ``wstrb`` all ones,
       ``wlast`` on the sixteenth beat, address and data held while waiting. No read or
       write burst may cross a 4 KB boundary.
   * - APB
     - Every access within its longest wait in the interface document's table: two wait
       states for a read and a plain write, seven for ``SET_BASE`` and ``MAP``, and five
       for a ``LOAD``. A breach is reported in the cycle in which the limit is passed,
       because a write that waits on the core may never end, and each run prints the
       longest wait of each kind. No access may end with ``apb_pslverr`` unless the run
       expects it, and an access still waiting after 200,000 ``pclk`` cycles fails.
   * - Token stream stops
     - Whenever a beat is offered and refused for 1,000 cycles, the beat taken eleven
       beats before must be the header of a frame whose set is not yet known to be clear
       (Held intake).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Drives
     - Checks beyond every run's
     - Findings
   * - ``workload``
     - workload
     - Six frames of four to six tiles, streams offered every cycle, no backpressure
     - Figures below: ``sweep_cycles`` equal to 768 x 64 / S, ``sweep_latency`` equal to
       3, ``decision_cycles`` equal to 8, ``token_rate`` equal to 2 and ``lane_rate`` at
       least 1.0
     - 1, 2, 11
   * - ``stall``
     - stall
     - Traffic that exceeds the count cache and the row cache. Frame 0 opens on row 0.
       Frame 2 is lane 0 alone on random reuse of nine rows, never more than eight in any
       18 tokens. Frame 3 is lane 1 alone on 16-symbol rows, each symbol one of the two
       least likely under the row as adapted so far. Frame 4 is lane 0 alone on random
       reuse of twelve rows without a limit, and frame 5 is lane 1 alone on a rotation of
       sixteen rows over all banks, so both give a lane more rows in reach of its
       lookahead than its row cache has ways.
     - Prints ``stall_token_rate``, and ``stall_lane_rate`` must be at least 0.6649
     - 1, 2
   * - ``refresh``
     - refresh
     - ``SET_BASE[2]`` written 0x1000_0FE0 after the case's writes, with C2 at
       0x1000_0E00 in the memory model. The case's three ``LOAD`` writes back to back.
       Four-tile frame with the update tile followed by another tile on lane 0, byte
       stream ready 60% of cycles, and a load of the target during the encode with a
       ``LOAD`` of C0 written once ``STATUS`` shows it held
     - ``SET_BASE[2]`` reads 0x1000_0E00, 48 read bursts for each ``LOAD`` in the order
       written, each from its set's base as the register reads, and every loaded set
       marked loaded, saved context, load held until the save ends, the ``LOAD`` of C0
       rejected at first and taken only after the save's 48 write responses, with replay
       beats taken meanwhile, and 96 bursts for the two loads, the target's first
     - 3, 16, 18, 19
   * - ``candidates``
     - candidates
     - A load of C3 answered with SLVERR before the case, a load of C0 during the sweep
       of frame 3, a load of the refresh target during the encode of frame 0
     - C3 stays not loaded, ``ERRORS`` bit 16 and ``IRQ_STATUS`` bit 3 set and cleared
       by writes, the C0 load starts no earlier than the decision interrupt of frame 1
       and ``STATUS`` shows it held, the target load starts after the save's last
       response
     - 4, 17, 18
   * - ``framing``
     - framing
     - One-tile, three-tile and unequal-tile frames, a tile change on one row, a frame
       ending on row 0, an empty frame, a frame that the next header closes, then a
       three-token frame, an empty frame and a five-token frame, replay offered 85% of
       cycles. The replay of frames 0 and 5 is held back until the token stream has
       stopped at the header of frame 3 and of frame 8
     - ``tok_tready`` low for 1,000 cycles with exactly eleven beats taken from the
       headers of frames 3 and 8, and the closed frame's token error as every run checks
       its decision
     - 6, 8, 9, 19
   * - ``drain_race``
     - drain_race
     - ``LOAD`` writes of sets 2, 2, 1 and 0 back to back. One frame with refresh. The
       update tile is lane 0's only tile and ends on eight dirty rows, so its drain
       writes the target behind it and row 0, in the last way, goes last. Lane 1's tile
       is eight symbols long and goes idle first
     - 192 read bursts in the order written. Saved row 0 of the target is the update
       tile's, not the primary's
     - 22, 26 of the drain review
   * - ``errors``
     - errors
     - Tokens in error of each kind, a header error, a saturating count, then two frames
       with header 0x37 (mask 7, ``refresh_allowed`` clear, target 3), the second with
       a token in error
     - ``ERRORS`` count against the tokens in error that the case's context map gives,
       header error bit, no AXI error bit, and the target field of ``DECISION`` zero in
       frames 3 and 4 by every run's decision check
     - 4, 5
   * - ``core_reset``
     - reset
     - Frame 1 of the case numbers its tiles 128 and 129 and updates tile 129, so the
       top bit of the header's ``update_tile`` decides the saved C2. ``rst_n`` alone for
       8 ``pclk`` cycles while bytes flow, with a ``LOAD`` write
       inside it, then every port in the first cycle after (a ``STATUS`` read, a header
       and a replay beat on offer, the AXI model and byte sink ready), then ``rst_n``
       alone in the middle of a load burst, then the whole case. Then, at each of 13
       reset offsets (Status copies during a core reset), a load of C0, an empty frame
       with a header error and a ``LOAD`` of C1, with ``rst_n`` falling that many cycles
       after C1's last read beat and held for 16 ``pclk`` cycles
     - ``LOAD`` ends with ``apb_pslverr`` during the reset, no stream ready, byte valid
       or AXI request from the fourth cycle of the reset, no stream ready within 256
       cycles of its end, the AXI model keeps no burst. ``STATUS``, ``DECISION`` and
       ``SWEEP_CYCLES`` read during each reset of the offsets keep their last values
     - 5, 7, 15, 20
   * - ``apb_reset``
     - reset
     - ``presetn`` alone for 6 ``pclk`` cycles while frame 0 encodes and frame 1 is in
       intake, then an ``ID`` read in the first cycle after
     - ``ID`` correct, ``SET_BASE[0]`` and ``MAP[0]`` read as zero, and the case still
       passes on the core's kept configuration image
     - 7
   * - ``both_resets``
     - reset
     - Twice: random traffic for 200 to 3,200 cycles, then both resets at their minimum
       length with a random skew of 0 to 20 cycles. Then ``rst_n`` alone at its minimum
       length, released at each ``clk`` cycle from 8 before to 71 after the start of a
       ``MAP`` write and of a ``LOAD`` write. Between the two, both resets for 6
       ``pclk`` cycles with ``presetn`` released 1 to 8 ``pclk`` cycles after ``rst_n``
       and no APB access after. Then the whole case.
     - ``tok_tready`` rises no earlier than 256 and no later than 4,000 cycles after each
       release, and after the staggered releases no earlier than 256 cycles after
       ``rst_n`` and no later than 4,000 after ``presetn``. The ``MAP`` write never
       fails, and a ``LOAD`` either fails with ``apb_pslverr`` and reads nothing or reads
       all 48 bursts once and sets its loaded bit
     - 5, 7, 21
   * - ``backpressure``
     - workload
     - AXI latency of 20 to 200 cycles a burst, ready 35%, read valid 50%, write response
       20%, a 700-cycle stall every 3,001 cycles, byte ready 40% with a 1,500-cycle stall
       every 4,003 cycles, token valid 70% and replay valid 80% with stall windows
     - After each stall of ``byt_tready`` of 1,000 cycles or more, the third and fourth
       beats taken are of different lanes whenever both lanes appear among the first 12.
       At least one stall must be judged.
     - 2, 6, 9, 19
   * - ``first_touch``
     - first_touch
     - ``LOAD`` writes of sets 3, 1, 0, 2 and 1 back to back. On each lane, for each of
       the 24 row groups, a tile on eight rows of the group and then a tile that touches
       those rows again only after 40 symbols on another row, beyond the lookahead's
       reach at the tile start
     - 240 read bursts in the order written, and ``STATUS`` showing set 1 loaded and
       then not loaded while its second load runs. The late first touches must read the
       primary, not the rows that the lane wrote back from the tile before
     - 9

Figures
-------

The workload run prints these lines. The sweep figures are read from the registers after
the last frame, and the rates are counted at the ports over the whole case.

.. list-table::
   :header-rows: 1

   * - Line
     - Measurement
   * - ``score_slices``
     - ``PARAMS`` bits 7:0
   * - ``sweep_cycles``
     - ``SWEEP_CYCLES``
   * - ``sweep_latency``
     - ``SWEEP_LATENCY``
   * - ``decision_cycles``
     - ``DECISION_CYCLES``
   * - ``token_rate``
     - Twice the beats taken over the cycles in which a two-token beat is offered, from
       beat 256 of each frame to its last beat, as the histogram's rate is defined.
       Header beats and their waits are not counted.
   * - ``lane_rate``
     - For both lanes together, the replay tokens taken over the cycles in which a beat
       with that lane's token is offered, from the first beat taken in each frame. The
       wait of a frame's first beat for its encode to start is not counted.

The sweep counters are held to the values that the cost engine's description gives for
a sweep without stalls. The token rate must be exactly two, because the histogram takes
two tokens every cycle once a frame's measuring window opens. The lane rate stays below
one because of tile starts and row misses, so it is held to a floor of 0.996, just under
the 0.9966 that the design reaches on the case. The floor is tight on purpose: a few
hundred lost cycles in either lane's row cache fail the run, and the floor must be set
again, from a passing run, whenever the lane's cache changes.

The stall run's ``stall_lane_rate`` is counted as the workload's ``lane_rate``, over
the whole case. It is held to a floor of 0.6649, measured on the design (3,632 tokens
taken over 5,460 offered cycles, 0.6652), so that three lost cycles fail the run.
One victim of the row cache chosen against the recently-used order in frame 2 costs
nine, and the value queue's issue limit taken one value too tight in frame 3 costs
twelve. The floor must be set again, from a passing run, whenever the lane changes.

Frames 0 to 3 take 2,554 tokens over 3,920 cycles. Frame 4 takes 599 tokens over 621
cycles (0.965), because random reuse brings most rows back while they are still cached.
Frame 5 takes 479 tokens over 919 cycles (0.52), a rotation of sixteen rows that the
cache can evict a dirty row from only every three cycles. The lane's unit testbench
reads 0.50 on the same class with ideal stores, and frame 5's own tokens read 0.51
there, so the design's stores cost it nothing (Range-coder lane, Rates). The run holds
frame 5 only through the floor of the whole case.

The design before the last victim choice of the row cache was added (commit 6289bd2,
a way needed only by entries behind the pick) fails the stall run. Lane 0 stops in
frame 4 with 358 of its 426 bytes sent, and the watchdog ends the run. The same design
passes the stall case without frames 4 and 5, at 0.6505.

The order of the two lanes' byte beats is checked only after long stalls of
``byt_tready``. Both lanes have then filled their output buffers, so the round robin
must alternate. The two beats that wait in the pin registers were chosen as the stall
began and are not judged.

Every run also prints ``FIGURE cycles``, the ``clk`` cycles of the whole run.

Rates at the ports
------------------

``make rates`` measures the classes of the histogram's and the lane's rate tables at the
ports of ``cdfa``, outside this testbench, CI and the sign-off command. Its testbench
``cdfa_rates_tb`` (``tb/rates``) runs one class with one seed a simulation (``+class=NAME``,
``+seed=N``). It resets both domains, writes the context map, loads C0 from its own AXI
model and sends one frame of the class. A token class offers two tokens every cycle, and
its rate is counted from beat 256 of 4,000 beats to the last. A lane class then sends
the same tokens on the replay stream, a token for each lane on every beat, with
``byt_tready`` high. Its rate is counted from 16 tokens after the last first touch of
either lane's tile, at the 64th token at the earliest, and over the whole frame for the
first-touch class. The traffic, rows and symbol draws are those of the unit testbenches.
Each run checks the decision and the C0 total of its frame against a total formed from
the counts, and every tile's bytes against a reference coder, and ends with
``RATES PASS`` or ``RATES FAIL``.

``tb/rates/run_rates.py`` runs every class with each seed of ``RATES_SEEDS`` (1 to 10
unless given) and writes the minimum, median and maximum of each class to ``rates.txt``
in the build folder. It first runs a token class and a lane class with
``+bad_reference``, which changes the expected total by one and one expected byte, and
fails if either run passes. The rate tables of the specification give the figures
(Intake and histogram, Range-coder lane). Frames whose intake overlaps an encode or a
sweep, one lane alone, refresh, and stalls of the byte stream or the AXI port are not
measured there.

Held intake
-----------

The intake's depth is checked from the frame rules alone. The header of frame F waits
until the sweep of frame F - 2 has cleared its set, and the beats behind it fill the
path until ``tok_tready`` stays low with eleven beats taken from the header (Intake and
histogram, Frame boundaries).

Every run watches the token stream. When a beat has been offered and refused for 1,000
cycles, a header must be waiting, and the beat taken eleven beats before the refused
one must be that header. Ten beats of the slowest traffic class of the histogram's rate
table (0.39 tokens a cycle) take about 50 cycles, so no stall of the path on misses
lasts that long. The sweep clears each half row one cycle after reading it, so a set is
clear before its sweep's decision (Cost engine, Pipeline). Once the bench has read the
decision of frame F - 2, the header of frame F has therefore been let through, and a
stop with that header eleven beats back fails. Without this rule a path one beat
shallower would pass wherever the waiting header follows an empty frame's header. The
workload, stall, candidates, errors, backpressure and framing runs judge 4, 4, 3, 1, 4
and 10 stops, at the headers of frames 2 to 11. The other runs have none.

The framing run also makes two stops by holding the replay. While the replay of frame 0
is held back, the encode of frame 0 cannot end, so the sweep of frame 1 cannot start and
H1 is not cleared. The header of frame 3 then waits as long as the replay is held. The
bench counts the beats taken from that header once ``tok_tready`` has been low for
1,000 cycles, and then releases the replay. The replay of frame 5 is held in the same
way for the header of frame 8. The eleven beats from that header are the header and two
beats of a three-token frame (the second a half beat with ``tok_tlast``), the header of
an empty frame, the header and three beats of a five-token frame, and the header and two
beats of frame 11. The run passes with seeds 1 to 5.

Queued loads
------------

Three runs write ``LOAD`` commands back to back, each as soon as the write before it
has been taken. A write that finds the command before it still waiting on the core's
side of the crossing is rejected and written again by the retry rule (Checks of every
run). The AXI model records each read address. The bursts since the first write
must be 48 for each load, in the order written, each load reading rows 0 to 767 from its
set's base address. The queue is finished once every burst has been requested and
``STATUS`` shows no load active or held and every set of the queue loaded. ``STATUS``
alone cannot tell, because it can show neither bit for a moment between two loads. The
loaded data are judged as in every run, by the totals of each sweep and the bytes coded
from the primary.

The ``refresh`` run writes the case's sets 0, 1 and 2. The ``drain_race`` run writes 2,
2, 1 and 0, so the second load of set 2 is taken while the first runs. The
``first_touch`` run writes 3, 1, 0, 2 and 1, and its polls of ``STATUS`` must see set 1
loaded and then not loaded while a load runs, because the start of a load clears the
set's loaded bit (Context store, Loaded bits). A load lasts about 110 ``pclk`` cycles and
the status crossing at most about 14.

In the ``refresh`` run the load of frame 0's refresh target is written during the
encode and held until the save ends. Once ``STATUS`` shows it held, the run writes a
``LOAD`` of C0, which finds the target's command waiting and must be rejected. Its retry
can be taken only once the held load has started, so after the AXI model has given the
save's 48 write responses. The run fails if the write is taken at once, if no replay
beat is taken while it waits for its retry, if it is taken before the save's responses,
or if the two loads do not read 96 bursts in the order written.

Status copies during a core reset
---------------------------------

During a core reset the APB copies of the core's status keep their last values and
``STATUS`` bit 6 is set (interface document, Registers). The ``core_reset`` run checks
this while a change of status may be in the crossing. After the whole case a core reset
clears the block, and the token and replay streams are replaced by one empty frame whose
header has ``refresh_allowed`` set and target zero. Each of 13 rounds then loads C0, sends
that frame, reads ``DECISION`` (0x0000_00C0, a header error) and ``SWEEP_CYCLES``, waits
for the encode to end, and writes a ``LOAD`` of C1. ``rst_n``
falls a set number of ``clk`` cycles after the last read beat of that load and stays low
for 16 ``pclk`` cycles, and ``STATUS``, ``DECISION`` and ``SWEEP_CYCLES`` are read one
after the other from the reset's first ``pclk`` edge, ``STATUS`` in its fourth ``pclk``
cycle. The end of a load clears load active and sets the set's loaded bit together
(Context store, Loads), so ``STATUS`` must read 0x051 or 0x043, and the other two must
read as before the ``LOAD``. The offsets are 6 to 18 in steps of two and 38 to 53 in steps
of three, and the run prints each as measured from the beat to the fall of ``rst_n``
(one more than set).

Register unit testbench
-----------------------

The register unit testbench (``make unit-apb-regs``) runs ``cdfa_apb_regs`` with both
reset synchronizers and a stand-in for the context store. It drives its pins 1 ns after
a ``pclk`` edge, because Verilator makes the delayed assignments of an initial block
take effect at once and the pin registers raced them. A monitor at the pins holds every
access to the row of the wait-state table that applies, including two wait states for a
``LOAD`` that finds the core in reset or has ``apb_pstrb[0]`` clear. Before the cases, a
write of 0x0010_81FF to ``SET_BASE[2]`` must read back as 0x0010_8000 and reach the
core's image as that value. Cases a to e are those of the design review (LOAD answer),
and the context store's unit testbench holds the sixth. Cases g and h hold the image
after both resets and the status copies during a core reset, and case i the image when
``presetn`` falls just after a core reset. Case j runs accesses back to back and case k
pairs of ``LOAD`` writes at several ``clk`` periods. The stand-in for the context store
takes no command while ``rst`` is high, and at the end of every core reset
``load_valid`` must be low. The testbench takes ``+seed=N`` (``APB_REGS_SEED``) for the
random parts of cases j and k. Each case prints its count of passed and failed checks,
and the table gives the count of a passing run with the default seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and check
     - Checks
   * - a
     - Two ``LOAD`` writes back to back, the first command held 0 to 240 ``clk``
       cycles so that its load starts around the second request's arrival and the APB
       copy of load held changes during the second write, then the held load started
       in the cycle before the arrival, in it and in the two after it, 20 times each.
       A write is rejected exactly when a command waited at its arrival, and a rejected
       one never loads.
     - 2,812
   * - b
     - Over 11 phases of a core reset against ``pclk``: a ``LOAD`` during the reset
       (``apb_pslverr``), in the first ``pclk`` cycle after ``rst_n`` rises, and after
       ``STATUS`` shows the reset over (taken and loaded once). The waiting command is
       dropped by the reset, and a command kept through the reset is loaded after it and
       fails the checks.
     - 275
   * - c
     - ``presetn`` asserted in each of ``pclk`` cycles 1 to 8 of a rejected write. The
       waiting command is kept and loads once, and the cut write never loads.
     - 162
   * - d
     - ``LOAD`` with ``apb_pstrb`` 1110, 0000 and 0010, with the slot free and with a
       command waiting. No error, no request reaches the core.
     - 39
   * - e
     - Two ``LOAD`` writes back to back with the slot free at 14 hold lengths, then a
       read of ``ID``. Both are taken and load in order.
     - 140
   * - f
     - Context store: the cycles in which a command is in ``load_valid`` and neither
       load active nor load held shows, exactly one for a command that arrives with no
       load active and none for one that arrives during a load, over a sweep of arrival
       cycles around a load's end.
     - 36
   * - g
     - Both resets for 6 ``pclk`` cycles, ``rst_n`` released first and ``presetn`` 1
       to 8 ``pclk`` cycles later, with no access after. The core's image, all zero,
       must be valid within 40 ``pclk`` cycles of ``presetn``.
     - 16
   * - h
     - The core's loaded bits change from 0101 to 0111, and a core reset of 16 ``pclk``
       cycles starts 0 to 60 ``clk`` cycles later. ``STATUS`` (0x045 or 0x047),
       ``DECISION`` and ``TOTAL_LO[0]``, read one after the other from the reset's first
       ``pclk`` edge, keep their last values.
     - 915
   * - i
     - A core reset of its minimum length, then ``presetn`` falling 0 to 40 ns after
       ``rst_n`` rises, in steps of 0.5 ns, and held for its minimum length, with no
       access after, at ``clk`` periods of 0.952, 1.5 and 2 ns. Each round first writes
       ``MAP[7]`` and ``SET_BASE[1]``. Within 4 Tp + 4 Tc of the rise of ``presetn`` the
       core must hold an image, either the written one or the all-zero APB copy, and the
       written one if it held an image when ``presetn`` fell. No later image may replace
       it, and each period must give both outcomes.
     - 2,190
   * - j
     - Accesses back to back. Every kind of access is followed at once by reads of
       ``PARAMS``, ``ID`` and ``IRQ_ENABLE``, then 60 random chains of 2 to 12 reads and
       writes run over ``ID``, ``PARAMS``, ``IRQ_ENABLE``, ``SET_BASE``, ``MAP`` and
       unmapped addresses. Each access takes at least two wait states, completes without
       error and returns its own data.
     - 1,706 (varies with the seed)
   * - k
     - Pairs of ``LOAD`` writes back to back at ``clk`` periods of 3, 7, 10, 13 and 20 ns.
       In each of 12 rounds one pair has its first command held, one has its first
       rejected behind a held command that leaves as that write ends, and one has the
       store free. Rejected commands never load and taken ones load once, in order. Only
       the floor of two wait states applies.
     - 1,440

Case i aims at the ``pclk`` cycle in which the APB side starts the image that a core
reset leaves owed. If ``prst`` rises on the edge that starts it, the core's copies of
``prst`` and of the request arrive together, the core takes nothing, and the image must
follow ``presetn``. That window is one ``pclk`` cycle wide, and its place among the
offsets depends on the phase of ``pclk`` against the release of ``rst_n``, so the sweep
crosses it at every period. The bound follows the specification's description of the
crossing, with Tp and Tc the ``pclk`` and ``clk`` periods. ``prst`` falls within 3 Tp of
the rise of ``presetn``, the APB side raises the request in the next cycle (1 Tp), the
core's synchronizer passes it within 3 Tc, and the core takes the image in that cycle,
so ``cfg_valid`` rises within 4 Tp + 4 Tc (43.8, 46.0 and 48.0 ns at the three periods).
Each round's written values tell the kept image from the all-zero one, so a second image
after the APB reset shows at the core's ports. The case runs ``clk`` at each period in
turn and returns it to 0.952 ns.

Four-state runs
---------------

The runs are also run in the four-state simulator, from the bench's file list with the
kit's sequential cells and without their timing blocks (``make bench-four-state``, in
``make ci`` and among the whole sign-off's own checks; a file list without the token
intake fails all twelve). The two simulators draw different random values from the
same seed, so a run with random traffic or random latencies can take a different number
of cycles in each.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - 1 Histogram below two tokens a cycle
     - ``workload`` (``token_rate``), ``stall``, ``make rates``
   * - 2 Lane below one symbol a cycle
     - ``workload`` (``lane_rate``), ``stall``, ``backpressure``, ``make rates``
   * - 3 Refresh saved the wrong tile
     - ``refresh``
   * - 4 Decision could pick a forbidden or garbage set
     - ``candidates``, ``errors``
   * - 5 Histogram counted on top of power-up data
     - ``core_reset``, ``both_resets``; the start from all ones belongs to gate
       simulation
   * - 6 Sweep could start before the last counts land
     - ``framing`` (frame ending on row 0)
   * - 7 Crossings lost track on a one-domain reset
     - ``core_reset``, ``apb_reset``, ``both_resets``
   * - 8 Replay framing could not carry common frames
     - ``framing``
   * - 9 Adapted rows leaked from one tile into the next
     - ``framing``; ``backpressure`` repeats the workload's tile changes under stalls
   * - 10 Register-to-register budget and the range loop
     - Placed timing of the lane, not the bench
   * - 11 ``sweep_cycles`` counted latency
     - ``workload`` figures
   * - 12 Utilization over the whole core
     - Floorplan check, not the bench
   * - 13 L1 channel over the keep-out
     - Clock-tree report, not the bench
   * - 14 Macro power counted twice
     - IR-drop run, not the bench
   * - 15 Gated registers missed the reset
     - ``core_reset`` (lane 1 idle in the reset case's frames is not forced); the
       four-state simulation covers the rest
   * - 16 update tile's rows kept until the refresh copy
     - ``refresh``
   * - 17 refresh target named in the header, never the primary
     - ``candidates`` (frames 2 and 4)
   * - 18 loads held during a sweep and during an encode
     - ``candidates``, ``refresh``
   * - 19 queued write-back at a tile change
     - ``framing``, ``refresh``, ``backpressure``
   * - 20 core reset during an AXI burst
     - ``core_reset``
   * - 21 core reset at minimum length with a command in the crossing
     - ``both_resets``
   * - 29 to 34 LOAD answer cases
     - Register unit testbench cases a to e, context store unit testbench case f
   * - 35 retry that holds the replay back
     - ``refresh``
   * - 36 benches expecting the wait of release 1.2
     - every run's wait-state limits, register unit testbench
   * - 37 reject flag crossing without an enable
     - the sign-off command's crossing check

Layout checks
-------------

The project's own checks hold the layout to the targets that the sign-off command does
not measure. ``make check``, ``make test`` and the checks' tests (``tests/checks``, run by
``make ci`` after the flow) run each on an input that must pass and on one that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Passing input
     - Failing inputs
   * - Floorplan (``scripts/check_floorplan.py``)
     - utilization outside the keep-out, keep-out empty, pin sides, macro count, order
       and orientation, scan flops only, routing layers up to M7
     - the placed DEF
     - a mirrored east macro, a token pin on the east edge, a cell in the keep-out, a flow
       script that routes signals up to M9, a plain flop
   * - Seven-layer technology (``scripts/check_tech_lef.py``)
     - no layer or via above M7, nothing else removed
     - the derived LEF
     - the kit's LEF, a LEF with one via left over
   * - Router result (``scripts/check_route.py``)
     - no router marker, no negative slack that ``signoff/pending`` does not list
     - a met report
     - an unlisted setup miss, one router marker, an unreadable report
   * - Vt mix (``scripts/check_vt_mix.py``)
     - SLVT at most 25% of cells
     - one SLVT cell in four
     - two in four, a missing netlist
   * - Grid track share (``scripts/check_grid_share.py``)
     - supply straps at most 25% of the M6 and M7 tracks
     - five M7 strap pairs in 100 um
     - 25 pairs
   * - Layers in the GDS (``scripts/check_gds_layers.py``)
     - no shape above M7
     - M1 and M7 shapes
     - one M8 shape, a missing file
   * - Scan chains (``scripts/check_chains.py``)
     - 16 chains traced from ``scan_in`` to ``scan_out`` in the final netlist, each as
       listed, one clock a chain, every scan flop once, no synchronizer flop, lengths
       within one flop for a clock and at most 10% over the even share
     - the final netlist
     - a list without chain 15, chain 3 cut in the middle, chain 0 starting on a
       ``pclk`` flop, a missing netlist
   * - Port-register clocks (``scripts/report_port_clocks.tcl``)
     - spread at the port registers within 5% of the period or 30 ps
     - the clock-tree database as built
     - the same with the token intake's clock pins 200 ps late
   * - Four-state reset (``tb/xcheck``)
     - no control output unknown after both resets and the histogram clear
     - the RTL
     - the RTL with the skid buffers' resets taken out
   * - Equivalence of a small two-clock block
     - the equivalence job proves the netlist equal to its RTL
     - its synthesized netlist
     - the netlist with one XOR gate turned XNOR

The port-register check also has a case on the placed database with ideal clocks and
every register clock pin given the same latency, which passes, and its twin with the
token intake 200 ps late, which fails. Both once failed for another reason: the script
read each register's arrival from the pin's arrival property, which gives the delay of
the clock network alone and ignores ideal clocks and pin latencies (10,030 ps through the
clock port's driving cell into 23,391 sinks, and 510 ps between the mean and the port
registers, which are not behind clock gates). The script now reads the timer's arrival
report, which agrees with the property exactly on the clock-tree database.

Known gaps
----------

- A base that is not 512-byte aligned is written only in the ``refresh`` run, for C2.
  Every other load and save uses a base on a 32 KB boundary.
- The status copies during a core reset are judged around the end of a load at 13
  offsets, and in the register unit testbench around one change of the loaded bits. A
  reset that cuts the crossing of a decision, or a transfer held behind another, is not
  judged.
- Both resets with ``presetn`` released before ``rst_n`` are not run. Every run starts
  with both released in the same instant, and the other runs of both resets release
  ``rst_n`` first, as do cases g and i of the register unit testbench.
- The start state of the design is random only as far as traffic makes it. Starts from
  all ones and from random flip-flop values are left to gate simulation.
- The order of the two lanes' byte beats is checked only after the backpressure run's
  long stalls, and the timing of ``apb_irq`` only as far as the held-load checks use it.
- The replacement order of the histogram's and the lanes' caches is seen only through the
  workload's and the stall case's rates, and a change that costs fewer cycles than their
  margins, or that gains cycles, passes.
- The histogram's write-back start with no candidate entry is out of reach at the
  ports of ``cdfa`` and is tested only in the histogram's unit testbench (Surviving
  mutants).
- A load during an encode is checked only for the refresh target, not for the primary.
- The top-level bench holds each access to the limit of its kind, seven wait states for
  every configuration write and five for every ``LOAD``. The shorter rows of the table
  (no image transfer, a ``LOAD`` during a core reset) are applied only by the register
  unit testbench, and the seven-wait row is reached at the top only in ``both_resets``.
- The register unit testbench's case a reads the crossing's own signals to place the
  held load's start against the request's arrival, so it follows their names.
- A ``LOAD`` written in the first ``pclk`` cycle after ``rst_n`` rises was taken in all
  11 phases of case b, so the refusal that the specification allows there was never
  seen. Which answer a ``LOAD`` with ``apb_pstrb[0]`` clear gets during a core reset is
  not specified and not checked.
- A load request raised before the APB side has seen the previous acknowledge fall
  shows at the ports only when ``clk`` is slower than ``pclk``, so case k catches that
  fault at 13 and 20 ns, periods that the specification does not name. After a request
  falls at a ``pclk`` edge, the next ``LOAD`` write reaches the pin registers three
  cycles later at the earliest. The core's acknowledge falls at the third ``clk`` edge
  after the request, and the APB copy two ``pclk`` edges after that. With 3 Tc below
  2 Tp (6.7 ns) the copy has fallen before a new write can be seen, so the fault changes
  nothing, and while either reset is active the request is held low anyway. Between
  6.7 ns and the ``pclk`` period the request only rises one cycle early, which the
  wait-state table does not cover. This rests on reasoning and on a simulation sweep of
  a scratch copy with the fault (``clk`` from 0.952 to 9.9 ns in 0.05 ns steps, 40
  phases each), in which the fault's condition first arose at 6.75 ns. It was not
  proved formally.
- Case j does not check on its own the ``apb_pready`` pulse with ``psel`` low or the
  lost write-one-to-clear event that a fault in the access decode gives. It catches that
  fault through the data and wait states of the accesses that follow.
- The stand-in for the context store takes no command during a core reset, where the
  real context store can raise ``load_ready`` while ``rst`` is high. With the register
  block as it is no command waits at that moment, so nothing follows from it.
- In the ``refresh`` run the held load of frame 0's refresh target starts only after
  frame 1's decision has been read and its replay released. Whether the design must
  behave so was not traced.
- A stop of the token stream is judged only after 1,000 cycles. Where the header eleven
  beats back is not yet known to be let through and a later header stands closer, the
  bench cannot tell which of them waits, so the count is then judged only at the held
  headers of the ``framing`` run, which the frame rules name.
- ``ERRORS`` bits 15:0 are accepted when they count the token stream's errors or both
  streams' errors, because the specification does not say whether replay tokens in
  error are counted.
- A frame check that a reset of the run overtakes is not judged, and the frames of a
  traffic phase that a reset ends are checked only up to the reset.
- Write responses with SLVERR are never injected, so ``ERRORS`` bit 17 is unchecked.
- The stall run's token rate is printed but not held to a rate, and its lane rate only
  to the floor of the whole case. The stall case's two-lane frames (240 token beats) end
  before the histogram's measuring window opens, so the stall run counts the token rate
  over whole frames. The stalling rates of the specification's tables are held only by
  the unit testbenches' floors. ``make rates`` measures them at the ports and holds
  none of them, and it runs outside CI.

Surviving mutants
-----------------

In the sign-off command's default draw of sign-off 8 and release 5, two control mutants
survive the top-level runs, 94 and 109. A third, 11, survived the draw of an earlier RTL
(commit ``e72c80f``) and is kept below with its test. None of the three has a test in
``cdfa_tb`` that catches it, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reached at the ports of ``cdfa``
     - Test
   * - 94
     - ``|clean_candidate`` held at 1 in the histogram's write-back start
     - Never
     - ``+test=refused`` of the histogram's unit testbench, and its write check
   * - 109
     - ``evict_row == pick_row`` held at 1 in the lane cache's ``blocked``
     - In lane 0 only, with no change of result
     - The allocation check of the lane unit testbench
   * - 11
     - ``op_valid`` held at 1 in the coder's ``op_valid & op_flush``
     - Never
     - An assertion of the lane unit testbench that ``op_flush`` never stands without
       ``op_valid``

Mutant 11 appeared in the draw of the RTL with the drain behind the next tile (run of
``--only design,bench,coverage,mutants,rtl`` on commit ``e72c80f``). The cache registers
``op_flush`` from its flush issue and ``op_valid`` from its issue or flush issue, so
``op_flush`` never stands without ``op_valid`` and the gate in the coder never decides.
The lane unit testbench asserts that, and the assertion failed three times on a scratch
copy of the RTL in which ``op_valid`` leaves out the flush issue.

Mutant 94 starts a write-back when fewer than eight entries are free and no dirty
entry is left to write. The write then takes no entry, and zeros go to row 0, half 0 of
set 0. That state needs five busy entries in one cycle and, in the next, no dirty entry
besides the one being written. One write-back is granted a cycle, and a fill turns its
entry dirty. With the write-back stage empty, the cycle before holds at most one dirty
entry and so four pending reads without a fill, which means three queued reads and one
granted the cycle before. A write-back is never granted in the cycle ahead of a fill,
so that dirty entry would still be waiting. With a write-back granted, no read was
granted the cycle before. In ``cdfa`` the read port is granted whenever it asks, because
the histogram's two ports come ahead of the sweep's in the store, the write-back is
held off the macro that the read queue's head needs, and the clear after a core reset
ends before a frame opens. No read was then waiting, so at least four entries were
dirty and two of them are still candidates. The argument was not checked by a formal
tool.

The unit testbench drives the store ports itself and can refuse reads. Its
``+test=refused`` run counts row 0, fills the cache with words of bank 2, waits until
four of them are left dirty, and then refuses every read of set 0 for 40 cycles while
twelve words of bank 1 miss. The store model fails any write that lowers a stored
count, since counts only rise between clears and a write-back carries the stored word
plus tokens. The frozen RTL passes the run in Verilator and in the four-state simulator,
and the RTL with the mutant fails both, with the write check (set 0, row 0, symbol 1
written as 0 over 4) and then the count check at the frame's end (two counts differ).
The ``random`` runs with seeds 1 to 3 and the ``saturate`` run pass with the write check.

Mutant 109 holds every allocation of the prefetch while the eviction stage is full,
where the design holds only one for the row being evicted. Its only effect is that one
read starts a cycle later, so it can show only in timing. A copy of the RTL that counts
the cycles in which the compare decides an allocation found none in lane 1 (where the
sign-off command places the mutant) in any of the ten runs, nor in the workload, stall,
refresh, backpressure, framing and candidates runs with seeds 2 to 7. Lane 0 had one
such cycle, in the stall run. With the update tile's drain behind the next tile (run
record Lane rates 3), lane 0 had nine in the ten runs and lane 1 none. The mutant on
lane 1, and on lane 0, gave the same bytes, figures and run lengths as the design in
all ten runs, both before and after the drain change. Port activity cycle by cycle was
compared only for the mutant on lane 0 before the drain change. It was the same in the
workload run. In the stall run two replay beats were taken nine cycles earlier, one
byte beat a cycle later, and ``rpl_tready`` was low for one more cycle near the end,
which left the run's length and rate as they were. The specification gives rates, not
cycle timing, so no check of the bench can fail on that. The lane unit testbench now
catches the mutant, as described below. The sign-off command still lists it as a
survivor, because its count uses only the top-level runs, and lane 1, where the command
places the mutant, never reaches the state in those runs.

The lane's unit testbench reaches the state too, but its rates and results do not show
the mutant. On the RTL of commit ``e72c80f`` the mutant moved the update-drain phase by
one cycle in three rounds, inside the phase's allowance of two cycles, and the figures
for sixteen rows and first touches by less than the seeds move them, and every check
passed. The bench therefore judges the allocation rule of the prefetch directly on the
cache's state (Range-coder lane, Row cache). In every cycle with a registered pick, the
way must be allocated when all of the following hold and neither the eviction stage nor
the write-back queue holds the picked row:

- A tile is open, and the cycle is not that of the tile's last symbol.
- The read's port has room. A row written in an ordinary tile is read from L, with at
  most two L reads outstanding, each counted from its request until its data return.
  Every other row is read through the context store, with at most two reads queued and
  four outstanding.
- A victim of the victim order exists. That is a way that is neither valid, pending nor
  draining, or a valid way that no entry ahead of the pick needs. The valid way must be
  clean while the eviction stage or the write-back queue holds a write or a drain way is
  left.

An allocation while the eviction stage holds the picked row, or while the write-back
queue holds it and its write is not granted in that cycle, is also an error. The run
prints the picks judged and how many of them had another row in the eviction stage, and
fails when that count is zero. The check reads the cache's own outstanding-read counts
and its mask of ways needed ahead of the pick, so a fault in those is not judged by it.

The check was run on the design and on a scratch copy of the lane cache with the compare
held at 1, built as ``make unit-lane`` builds the bench.

.. list-table::
   :header-rows: 1

   * - Simulator and seed
     - Design: picks judged beside another row's eviction
     - Design
     - Mutant: picks held against the rule
     - Mutant
   * - Verilator, default seed
     - 13
     - PASS
     - 15
     - FAIL
   * - Verilator, seeds 1, 2 and 3
     - 13, 17 and 15
     - PASS
     - 9, 14 and 17
     - FAIL
   * - Four-state simulator, seeds 1, 2 and 3
     - 12, 14 and 17
     - PASS
     - 11, 13 and 14
     - FAIL

With the default seed the judged picks fall in the phases on all banks (2), the update
tile (4), one bank (4) and sixteen rows (3). Seeds 4 to 6 judged 23, 14 and 9 in
Verilator, and the design passed. The same check also fails copies in which the
write-back queue's row compare is held at 1 (two picks held) or the eviction stage never
blocks a pick (one allocation before the write of its row).

Another draw of mutants
-----------------------

A second draw of the sign-off command (``--seed 2``, run record Review 2) left the top-
level runs short of the bar: 24 of 30 mutants caught (80%, against 85) and 14 of 20
control mutants (70%). Of its twelve survivors, four act at the ports (17, 23, 100 and
102), because no run then made the traffic that shows them. No run wrote a LOAD while
another was held, none first touched a row of a late row group beyond the lookahead's
reach, no frame ended without ``tok_tlast`` at the next header, and no check counted the
beats held behind a waiting header. Four change timing alone (1, 5, 27 and 93), one only
clock power (6), and three cannot act in ``cdfa`` (90, 91 and 108). The record gives
each survivor's effect and the argument.

The unit testbenches now catch all but 90 and 91 (``make unit``, also run by ``make
ci``). Each new check fails on a copy of the RTL with its mutant and passes on the
design with the default seed and seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit testbench and check
   * - 1
     - Lane, ``spaced`` phase: 64 symbols on eight resident rows, one every eight cycles,
       issue at one latency (read inside the lane, since no port shows the issue)
   * - 5
     - Histogram: no write request beside a read of the same macro
   * - 6
     - Context store: ``cs_rsp_data`` holds without a response, outside the refresh copy
   * - 17
     - Histogram: ``tok_tready`` is low exactly when more than four beats are held
   * - 23
     - Lane, ``late first touch`` phase: eight rows of each row group first touched after
       40 symbols on another row, judged by the byte check
   * - 27
     - Lane: the victim lies in the first non-empty class of the victim order, steps 1
       to 5 (white-box, since a victim out of order moves the stall rates only within
       the seeds' spread)
   * - 93, 100
     - Histogram, ``random`` run, unchanged
   * - 102
     - APB registers, cases a to e: a ``LOAD`` completes only once the core has
       answered it, with ``apb_pslverr`` when an earlier command still waits
   * - 108
     - Cost engine, ``+refuse`` phase: the histogram takes the swept set's half rows and
       holds the last clear for six cycles; exactly one ``sweep_done``

The four that act at the ports are now also caught by the top-level bench, each by a
rule of the specification or the interface document (run record Mutants 3).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Check and rule
   * - 17
     - ``framing`` and every run with a stop
     - ``tok_tready`` stops with eleven beats taken from the waiting headers of frames 3
       and 8, and from the waiting header at every stop of the token stream (Intake and
       histogram, Frame boundaries). The mutant stops at ten and fails the workload,
       stall, candidates, errors, backpressure and framing runs.
   * - 23
     - ``first_touch``
     - Every byte, because a tile never sees a row adapted by another tile (Tiles,
       lanes and refresh). The mutant codes tile 26 of lane 0 (group 18) from the rows
       as tile 24 left them.
   * - 100
     - ``framing``
     - The decision of frame 6, which the next header closes: token error set, refresh
       clear, C3 no longer loaded (Intake and histogram, Frame boundaries). The mutant
       saves C3.
   * - 102
     - ``refresh``, ``drain_race``, ``first_touch``
     - ``LOAD`` writes back to back read 48 bursts each in the order written and leave
       their sets loaded, and a ``LOAD`` written behind the held load of the refresh
       target is refused, and its retry taken only after the save (Requests that meet,
       a ``LOAD`` write while an earlier command is still held). The mutant reads 96
       bursts of 144, 192 and 240.

Behaviour without effect at the ports
-------------------------------------

Two places in the lane were examined for a change that the ports could show and found
to have none in the present design.

- The eviction stage's row compare in the lane's prefetch block. The account below
  predates the last victim choice, and the compare does decide a few allocations in the
  present design (Surviving mutants). An allocation in a
  cycle when the eviction stage is full needs a victim that is empty, or valid, clean and
  unneeded. An empty way exists only from the start of a tile until the first eviction,
  and the ordinary tile change empties the eviction stage. A way is clean only between
  its fill and the issue of the lookahead entry that it was allocated for, and that entry
  needs it meanwhile. So the compare never decides an allocation, and holding off every
  allocation during an eviction changes no cycle. An instrumented copy of the RTL counted
  no cycle in which the compare decided, in the workload, stall, refresh, candidates,
  framing, errors and backpressure runs. That count was made before the row cache's last
  victim choice was added, which can also take a clean way that only entries behind the
  pick need, and before the stall case had frames 4 and 5. A copy of the present RTL that
  holds off every pick while the eviction stage is full gives the same cycle counts as
  the design in all ten runs, and the same replay counts of both lanes in the workload
  and stall runs.
- The value queue's issue limit. The queue holds 16 values and its head register one
  more, so the issue limit that the specification gives for the lane is one value
  conservative. A limit one value looser can never overflow the queue, so only the rate
  shows a change of the limit, and the stall run's floor holds it.
