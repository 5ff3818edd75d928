Area 1
======

Unit synthesis of the histogram, the context store, the replay intake and the store,
before and after their area and timing rework. Every run is at the slow corner with
LVT and SLVT cells and a 952 ps clock, one unit at a time, with the unit's own
constraints. Cells and slack are the synthesis estimate for the unit alone.

Cause
-----

The first placement found 149,903 cells against a plan of 79,000. Most of the excess
in these units was wide registers with an enable. The kit has no enable flop, so each
such bit costs a flop and a hold multiplexer: the histogram's 2,048 count flops and
their read and write selects, the context store's four-row refresh buffer, its two
lane write-data slots and its 256-bit request and response registers, and the two
16-token lane queues of the replay intake.

The worst path of that run (-230.6 ps) went from the context store's request row
through the store's row mapping, a buffer tree to about 170 loads and the write-data
select into a macro's ``wd_in``.

Fix
---

Wide registers now load through ``cdfa_clock_gate``, one gate for each count of the
histogram, each queue slot, each refresh buffer row and each wide register of the
context store, so the hold multiplexers are gone. The gates take ``scan_en`` as test
enable, which adds a ``scan_en`` input to ``cdfa_histogram``, ``cdfa_context_store``
and ``cdfa_replay_in``.

The histogram keeps 12 entries. Entries are named by one-hot vectors from lookup to
write-back, so no index is encoded and decoded again. The fill and the write-back
share one read of the entries, and an allocated entry is cleared a cycle late, with
the allocating token reading zero. The refresh buffer of the context store has two
rows, and each lane queue of the replay intake holds ten tokens.

The store forms each port's macro selects once from row mod 3 and the word parity,
and drives the address and write data of each macro through an AND-OR of the ports,
selected by the first port that uses the macro rather than by the grants.

.. code-block:: text

   cdfa_histogram: 12526 cells, 2336 of them registers; the clock of 952 ps is met with 2 ps to spare
   cdfa_context_store: 7964 cells, 2458 of them registers; the clock of 952 ps is met with 3 ps to spare
   cdfa_replay_in: 2713 cells, 1089 of them registers; the clock of 952 ps is met with 5 ps to spare
   cdfa_store: 3240 cells, 268 of them registers; the clock of 952 ps is met with 4 ps to spare

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Budget
     - Slack before (ps)
     - Slack after (ps)
   * - ``cdfa_histogram``
     - 20,428
     - 12,526
     - 13,000
     - 21
     - 2
   * - ``cdfa_context_store``
     - 11,165
     - 7,964
     - 8,000
     - 2
     - 3
   * - ``cdfa_replay_in``
     - 4,456
     - 2,713
     - 3,000
     - 2
     - 5
   * - ``cdfa_store`` (one, two narrow ports)
     - 3,197
     - 3,240
     - 
     - -8
     - 4

The worst path of the histogram now ends at a count's clock gate enable, from
``fill_valid``. The store's worst path is from ``req_row`` to ``req_grant``. A
separate report of the store's paths into the macros, without buffering of the
128-load select nets, gave -55 ps at ``wd_in`` after against -39 ps before. Synthesis
leaves those nets unbuffered, so the figure mainly measures their slew, and the
placement has to show the gain.

The histogram's stalling classes are slower, because a miss now takes two cycles of
the shared entry read:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - Coefficients, one word, one count
     - 2.0
     - 2.0
   * - 16 words in one bank
     - 2.0
     - 1.41 to 1.45
   * - 32 words in one bank
     - 0.667
     - 0.50
   * - Uniform
     - 0.87
     - 0.48

The refresh copy takes 2,696 cycles instead of 1,549.

Not run or not checked
----------------------

The units were not placed, and the top was not synthesized with these changes. The
top does not yet connect the new ``scan_en`` inputs. The histogram netlist was not
simulated, no equivalence check was run, and the random start state runs of the
histogram bench were not repeated. The replay intake has no unit testbench. It was run
only in a smoke bench with random lane stalls and a full-rate frame (8,000 tokens in
4,001 cycles), in Verilator and in the simulator. The cell counts of the project's
synthesis script, which keeps every register, are higher (19,280 for the histogram
before) and were not taken after.
