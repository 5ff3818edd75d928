Mutants 3
=========

Top-level tests for the four survivors of the second mutant draw that act at the ports
of ``cdfa`` (run record Review 2), and both draws of the sign-off command's function
checks on the result. The RTL is unchanged (commit ``e72c80f``). The bench, the model,
the cases and the specification changed as below, and the verification plan lists the
runs (Runs, Held intake, Another draw of mutants).

Changes
-------

Mutant 17 lets the token intake hold one beat fewer, so ``tok_tready`` falls a beat
early. The specification now states the intake's depth, five beats, and the eleven
beats that a waiting header holds in the path (Intake and histogram, Frame
boundaries). The ``framing`` run holds the replay of frame 0 back, which keeps the
sweep of frame 1 from starting, so the header of frame 3 must wait for H1 by the frame
rules alone. The bench counts the beats taken from that header once ``tok_tready``
has been low for 1,000 cycles. The review's scratch check took any 64-cycle low
stretch as a waiting header, which was an assumption, and is not used.

Mutant 100 lets a header inside an open frame close it without ``token_error``. The
model rejected such a stream. It now closes the frame with a token error, as the
specification states, and the ``framing`` case gains a frame without ``tlast`` that
allows refresh into C3, followed by a frame on which C3 would score lowest. Frames 0 to
5 of the case and every other case are unchanged.

Mutant 23 marks rows of group 18 of lane 0 as written in the tile without a write. The
new case ``first_touch`` makes late first touches in all 24 row groups on both lanes,
and the new run ``first_touch`` (the twelfth, the most that the bench may have) checks
its bytes. Mutant 102 answers every ``LOAD`` write at once, so a command behind a held
one is lost. The ``refresh`` run writes its three loads back to back and checks 48
read bursts each and every set loaded (Requests that meet).

Runs
----

The bench was compiled against the second draw's kept netlist with every mutant, as
the sign-off command compiles it, and run from the checkout with
``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=0.952``. With no mutant all
twelve runs passed, and the ``framing`` run also with seeds 2 to 5.

.. code-block:: text

   framing      +signoff_mutant=17   BENCH ERROR: tok_tready low with 10 beats taken from the waiting header of frame 3, expected 11
   first_touch  +signoff_mutant=23   BENCH ERROR bytes: lane 0 byte 293: tile 26 byte 0x92 last 0, expected tile 26 byte 0x93 last 0
   framing      +signoff_mutant=100  BENCH ERROR: frame 6: primary 0 refresh 1 target 3 token error 0 header error 0, expected 0 0 3 1 0
   refresh      +signoff_mutant=102  BENCH ERROR: 3 LOADs written back to back read 96 bursts, expected 144 (STATUS 0x00000003)

Each of the four mutants passed the two other changed or new runs, so each is caught by
its own test. ``python3 model/test_model.py`` passed 11 of 11. ``make unit`` was not
run, because nothing that the unit testbenches use changed.

Then, from the checkout, the sign-off command ran the function checks twice, one run
after the other, with the default draw and with ``--seed 2``:

.. code-block:: text

   signoff run signoff/cdfa.toml --only design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/cdfa.toml --only design,bench,coverage,mutants -j 4 --seed 2 --out OUT

Their mutant lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 644 s
           all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 895 s      (--seed 2)
           all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
           control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Both runs ended ``SIGNOFF PARTIAL`` (no sign-off, because of ``--only``) with design,
bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, default draw (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 94 and 109)
   * - Mutants, ``--seed 2`` (all, control)
     - 24 of 30, 14 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 98.5%, 98.0%
     - 98.8%, 98.1%
   * - Bench runs
     - 11
     - 12
   * - Bench simulation time, all runs (``--only bench``)
     - 11.1 s
     - 9.0 s
   * - ``framing`` and ``refresh`` runs, cycles
     - 51,028 and 23,948
     - 65,713 and 23,675
   * - ``first_touch`` run, cycles
     -
     - 24,536

``bench_cycles`` (63,045) and the workload and stall figures are unchanged. The times
come from ``--only bench`` runs of commit ``f0f150e`` and of this branch, one after the
other on a shared machine, and the two function runs read 8.6 s and 9.9 s. They vary by
more than the new run's own 0.3 to 0.4 s, so the bench stays well under its 40 s.

Survivors
---------

The ``--seed 2`` draw now catches 17 and 23 in the named runs, and 100 and 102 among
the control mutants. Its survivors are 1, 5, 6 and 27, and the control mutants 90, 91,
93 and 108, the eight that run record Review 2 found to change timing alone, clock
power alone or nothing in ``cdfa``. Mutant 5 lengthens the stall run by about a hundred
cycles and 27 moves the stall lane rate within the seeds' spread, so both show at the
ports only in timing, which the specification gives as rates. Each of the eight except
90 and 91 has a unit testbench check that fails with it.

Not run: ``make unit``, the four-state simulator on the new run and checks, and any
draw other than these two.
