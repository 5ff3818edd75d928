Mutants 4
=========

The checks that run record Mutants 3 added for mutants 17 and 102 judged one waiting
header of one case and the three loads of one case. Both are widened here, from the
rules of the specification and the interface document, with the RTL unchanged. The
verification plan describes the checks (Held intake, Queued loads).

Changes
-------

Every run now judges every stop of the token stream. A beat offered and refused for
1,000 cycles must have a header exactly eleven beats before it, and that header must
not be one whose set the bench already knows to be clear, which it does once it has
read the decision two frames back. The first version of the check lacked the second
condition, and mutant 17 then passed two of the ten stops of the ``framing`` run, where
the waiting header followed the header of an empty frame. The stops fall in six runs
and 26 headers, at frames 2 to 11.

The ``framing`` case gains four frames after frame 7 (three tokens, none, five tokens,
78 tokens), and the run holds the replay of frame 5 until the header of frame 8 waits,
as it holds frame 0 for the header of frame 3. The eleven beats behind the header of
frame 8 hold two short frames, a half beat with ``tok_tlast``, an empty frame and two
further headers. Frames 0 to 7 and every other case file are unchanged.

``LOAD`` writes back to back now run in three cases. Each burst's address is checked
against the set and the order written. ``drain_race`` writes sets 2, 2, 1 and 0, and
``first_touch`` writes 3, 1, 0, 2 and 1, where ``STATUS`` must show set 1 cleared while
it loads again. In ``refresh`` a ``LOAD`` of C0 follows the held load of the refresh
target during the encode, and it must not complete before the save's 48 write
responses.

Two faults of the bench were found on the way. The old queued check took a ``STATUS``
read with no load active or held as the end of the queue, and such a read can fall
between two loads. It passed only because the bench then waited for the AXI model to
go idle. The queue now ends only once all its bursts have been requested, and the
collisions table states the gap. The second ``LOAD`` in ``refresh`` first hung the run
until the watchdog: its write holds the APB bus until the held load starts, the load of
C2 then waited for frame 1's encode, because C2 is frame 1's primary, and the bench
offered frame 1's replay only after reading its decision. The run now offers each
frame's replay one frame early.

Bad inputs
----------

The eleven-beat checks were run on a scratch copy of the RTL whose token intake holds
four beats instead of five (``stored_next <= DEPTH - 1`` in ``cdfa_token_in``), and on
mutant 17 of the second draw. Mutants 17 and 102 ran on the kept netlist of the second
draw, compiled with this bench as the sign-off command compiles it, with
``+verilator+seed+1 +period_ns=0.952 +signoff_mutant=N``. Mutant number 150 selects
none, and every run checked below passed with it.

.. code-block:: text

   framing    17   BENCH ERROR: tok_tready low with 10 beats taken from the waiting header of frame 3, expected 11
   framing    17   BENCH ERROR: tok_tready low with 10 beats taken from the waiting header of frame 8, expected 11
   framing    17   BENCH ERROR: token stream stopped with 11 beats taken from the header of frame 4, which the decision of frame 2 had let through
   workload   17   BENCH ERROR: token stream stopped at beat 2393 with no header 11 beats back, headers taken 10 (frame 2) beats back
   candidates 17   BENCH ERROR: token stream stopped at beat 387 with no header 11 beats back, headers taken 10 (frame 2) beats back
   refresh    102  BENCH ERROR: 3 LOADs written back to back read 96 bursts, expected 144 (STATUS 0x00000003)
   refresh    102  BENCH ERROR: LOAD of C0 behind the held load of target C2 completed with 0 of the 48 save responses in
   refresh    102  BENCH ERROR: 2 LOADs written during the encode read 48 bursts, expected 96
   drain_race 102  BENCH ERROR: 4 LOADs written back to back read 96 bursts, expected 192 (STATUS 0x00000004)
   first_touch 102 BENCH ERROR: 5 LOADs written back to back read 96 bursts, expected 240 (STATUS 0x0000000a)

Mutant 17 and the shallow copy each fail the workload, stall, candidates, errors,
backpressure and framing runs, with the same error lines in each. Every stop of the
``framing`` run fails with them, ten by the stop check and two by the held checks.

Results
-------

All twelve runs passed in Verilator (``make bench THREADS=3``) and in the four-state
simulator with seed 1, from the bench's file list with the kit's sequential cells
and without their timing blocks. The changed runs also passed with seeds 2 to 5 in Verilator, and so
did ``candidates`` and ``backpressure``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles, Verilator
     - Cycles, four-state
   * - ``workload``
     - 63,045
     - 63,045
     - 63,045
   * - ``stall``
     - 56,259
     - 56,259
     - 56,259
   * - ``refresh``
     - 23,675
     - 24,274
     - 24,274
   * - ``candidates``
     - 49,610
     - 48,885
     - 48,885
   * - ``framing``
     - 65,713
     - 93,896
     - 93,896
   * - ``drain_race``
     - 15,576
     - 16,469
     - 16,469
   * - ``errors``
     - 85,062
     - 85,062
     - 85,062
   * - ``core_reset``
     - 33,496
     - 33,496
     - 33,496
   * - ``apb_reset``
     - 22,299
     - 22,299
     - 22,299
   * - ``both_resets``
     - 231,585
     - 231,585
     - 231,270
   * - ``backpressure``
     - 82,919
     - 82,919
     - 83,728
   * - ``first_touch``
     - 24,536
     - 25,303
     - 25,303

The workload and stall runs keep their traffic and every figure. The ``candidates``
run is shorter because its load during the encode polls ``STATUS`` less often, which
leaves the APB bus to the frame checks sooner.

Then, from the checkout, one after the other:

.. code-block:: text

   signoff run signoff/cdfa.toml --only design,bench,coverage,mutants -j 3 --out OUT
   signoff run signoff/cdfa.toml --only design,bench,coverage,mutants -j 3 --seed 2 --out OUT

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (Mutants 3)
     - After
   * - Mutants, default draw (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 94 and 109)
   * - Mutants, ``--seed 2`` (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20 (17 caught first by ``workload``, 102 by ``drain_race``)
   * - Coverage, lines and branches
     - 98.8%, 98.1%
     - 98.9%, 98.3%
   * - Twelve runs of ``make bench``, summed run times
     - 18.2 s
     - 20.3 s

The sign-off command's own bench logs add up to 12.2 s and 13.4 s of simulation for
the twelve runs, well under its 40 s. The mutant checks took 1,012 s and 1,322 s. The
survivors are those of Mutants 3: 94 and 109 in the default draw, and 1, 5, 6, 27, 90,
91, 93 and 108 with ``--seed 2``. Both runs ended ``SIGNOFF PARTIAL`` (no sign-off, because of ``--only``) with design,
bench, coverage and mutants passed.

Not run: ``make unit``, because nothing that the unit testbenches use changed, CI and
the flow, and the bad inputs in the four-state simulator.
