Review 2
========

A second draw of the sign-off command's sampled checks on the layout of release 1.0:
``signoff run signoff/cdfa.toml --only drc,mutants --seed 2 -j 8`` from the release
run's clean checkout of commit ``1bbbf31``, with its build, on 2026-12-23 and 24. The
release run drew with the default seed. This run is no sign-off (``--only``), and its
figures were not recorded.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1058 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 1585 s
           note: the deck ran on 301 of the die's 1505 windows; --seed draws others
           note: 188739 markers lie in 15 rules that stock blocks break too, and are not judged

DRC
---

The deck ran on another 301 of the 1,505 windows and found no marker beyond the rules
that stock blocks break, as in the release run's draw. Together the two draws judged
at most 602 windows, 40% of the die.

Mutants
-------

The default draw catches 30 of 30 mutants and 18 of 20 control mutants. This draw
caught 24 of 30 (80%, against at least 85%) and 14 of 20 control mutants (70%, at the
bar), so the top-level testbench's runs fall short of the bar on another sample of the
RTL. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 1
     - ``way_next[2]`` inverted in ``~way_next[w]``, lane 0's cache (``equal_incoming``)
   * - 5
     - ``queue_in[15]`` of the histogram held at 0
   * - 6
     - ``rst`` inverted in ``rst | tag2_valid``, the enable of the context store's response gate
   * - 17
     - bit 0 of ``stored + accept`` held at 1 in the token input's count
   * - 23
     - ``mark_valid`` held at 1 in the enable of a row-known group's clock gate, lane 0
   * - 27
     - bit 2 of a constant inverted in ``way_bank[w]``, lane 0's victim choice (``other_bank``)
   * - 90 (control)
     - ``(phase == PHASE_SWEEP) & decision_valid`` held at 1 where ``enc_update_tile`` loads
   * - 91 (control)
     - ``u_core_reset.stage2`` inverted in the reset of ``set_settled``
   * - 93 (control)
     - ``flush_older != s`` inverted in the histogram's ``settle_ready``
   * - 100 (control)
     - ``header_close`` held at 0 where the histogram raises ``token_error``
   * - 102 (control)
     - ``load_taken`` of the APB registers held at 1
   * - 108 (control)
     - the condition of ``clear_entry_last`` in the cost engine held at 1

The mutants' own files (``mutants.csv``, the mutated netlist and the bench compiled
against it) were kept outside the checkout for the analysis below.

What each survivor does
-----------------------

Each survivor was examined by a helper who did not write the RTL: from the RTL and the
specification, with runs of the kept bench (``+signoff_mutant=N`` selects one mutant;
without it none is active, seen on all eleven runs), with counters in a scratch copy of
the bench on seeds 1 to 5 (55 runs), and with scratch copies of the unit testbenches
against hand-made copies of the RTL. Nothing was proved by a formal tool.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - At the ports of ``cdfa``
     - Test that catches it
   * - 1
     - A lookahead head that hits way 2 on entry waits one cycle and hits then
     - Timing only; workload and stall runs are cycle for cycle the same
     - Lane unit testbench: equal issue latency on first-touched rows (3 to 4 cycles
       with the mutant, 3 on the design)
   * - 5
     - A write-back can stand beside a read of the same macro, or wait for a read of
       its sibling
     - Timing only; stall run 56,364 cycles against 56,259, the other runs the same
     - Histogram unit testbench: no write request beside a read of the same macro
   * - 6
     - The response register reloads on every cycle out of reset
     - None; its readers sample it only with a response
     - Context-store unit testbench: response data holds without a response
   * - 17
     - The token input buffers one beat fewer, so ``tok_tready`` falls a beat early
     - Yes; the backpressure run takes 82,877 cycles against 82,887
     - Histogram unit testbench: ``tok_tready`` low only with more than four beats held;
       a top-level check of eleven beats held behind a waiting header failed 19 times
       in six runs of a scratch bench
   * - 23
     - Rows of group 18 are marked as written this tile without a write, so a late first
       touch reads stale L
     - Yes; wrong bytes
     - Lane unit testbench: a late first touch in each of the 24 row groups; a
       top-level case made by a scratch copy of the model failed with ``BENCH ERROR
       bytes``
   * - 27
     - Way 7's bank is read from way 3 in the victim choice
     - Timing only, either way (stall lane rate 0.6662 against 0.6652)
     - Lane unit testbench: white-box check of the victim order (62 of 13,633
       allocations out of order with the mutant, none on the design)
   * - 90 (control)
     - ``enc_update_tile`` takes the next frame's update tile from its arming on
     - None: the lanes hold no token between the arming and the decision (0 cycles in
       55 runs)
     - None possible
   * - 91 (control)
     - One bit of ``set_settled`` stays 0 out of reset
     - None: a set settles at least two cycles after it closes, so the bit never
       decides a step (0 cycles in 55 runs)
     - None possible
   * - 93 (control)
     - Two flushing frames settle newest first
     - Not in any run (the two sets never flush together); at most a cycle or two of
       delay where it can be reached
     - The histogram unit testbench's ``random`` run, unchanged
   * - 100 (control)
     - A header inside an open frame closes it without ``token_error``
     - Yes; wrong DECISION bit, and a refresh where none may be made
     - The histogram unit testbench's ``random`` run, unchanged; a copy of the reset
       case without ``tok_tlast`` on frame 0's last beat failed at the top level
   * - 102 (control)
     - Every LOAD write is answered at once, so a LOAD behind a queued one is lost
     - Yes; no top-level run writes a LOAD while another is queued
     - The APB unit testbench, unchanged; a top-level option writing a case's loads back
       to back failed the workload, framing, stall and backpressure runs
   * - 108 (control)
     - The last-entry flag of the second clear-queue entry copies the read index
     - None in ``cdfa``: a clear is refused only for the histogram or the init clear,
       neither of which meets a sweeping set (0 cycles in 55 runs)
     - Cost-engine unit testbench: a phase in which the histogram's port takes the
       swept set's half rows (``sweep did not finish`` with the mutant)

So four survivors change the ports' outputs or break a rule of the specification at
the ports (17, 23, 100 and 102), and no top-level run makes the traffic that shows them.
Four change timing alone (1, 5, 27 and 93), one changes only clock power (6), and three
cannot act in ``cdfa`` (90, 91 and 108). Every survivor but 90 and 91 has a unit
testbench check that fails with it.

Unit checks added
-----------------

The unit-testbench checks listed in the verification plan (Another draw of mutants)
went into the project after this run. ``make unit`` on the design passed every run of
the five unit testbenches (1 minute 41 seconds). On copies of the RTL with one mutant
each, the new checks failed: mutant 1 ``spaced: issue latency of resident rows from 3
to 4 cycles``, 23 ``tile 225: 28 bytes, expected 30``, 27 45 victims out of order, 6
197 changes without a response, 5 ``write of row 111 requested beside a read of row 402
on the same macro``, 17 ``tok_tready 0 with 4 beats held in the intake``, 108 ``sweep
did not finish``. The unchanged unit testbenches already failed 93 (frame order), 100
(frame 23 closed with error 0) and 102 (second LOAD ended before the held one was
taken).

Top-level tests shown on scratch copies
---------------------------------------

These were run only on scratch copies of the bench, compiled against the mutated
netlist, and are not in the project:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Design
     - Mutant
   * - 17
     - When ``tok_tready`` stays low for 64 cycles, the earliest waiting header is
       exactly eleven beats back (intake 5, map register 1, histogram queue 4, lookup 1)
     - All eleven runs pass
     - Six runs fail (19 times ``after 10 beats from it, expected 11``)
   * - 23
     - A case, made by a copy of the model, that first touches rows of group 18 late in
       a tile
     - ``BENCH PASS``, 23,864 cycles
     - ``BENCH ERROR bytes``
   * - 100
     - The reset case with ``tok_tlast`` cleared on frame 0's last beat, expected
       ``token_error``
     - ``BENCH PASS``
     - ``BENCH FAIL``, token error 0 against 1
   * - 102
     - An option that writes a case's loads back to back and checks the read bursts
     - Workload, framing, stall, backpressure pass
     - All four fail (``4 queued LOADs read 96 bursts, expected 192``)

The eleven-beat figure rests on the units' depths and on taking a 64-cycle low stretch
of ``tok_tready`` as a waiting header, which held in every run but is an assumption.
The specification does not state the eleven beats, and the model does not yet make a
frame that ends at the next header (it rejects one).

Not run: any formal proof, the four-state simulator on the new checks, and the
top-level scratch tests on every run and seed.
