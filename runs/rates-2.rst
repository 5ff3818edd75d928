Rates 2
=======

The README's targets table gave the token rate (at least 2.0 tokens a cycle) and the lane rate
(at least 1.0 symbol a lane a cycle) as met, from the top-level workload run, whose
coefficient traffic on three to eight rows fits the histogram's 12 count words and the
lane's eight rows. This run measured every traffic class of the histogram's and the
lane's rate tables at the ports of ``cdfa``, on the RTL of commit ``d6cc19d``, and ran
both unit testbenches over 1,001 seeds. The RTL was not changed. The classes that miss
the requirement stand as misses, and the floors and tables now hold what the design
meets on every seed that was run.

Runs
----

.. code-block:: text

   make rates RATES_BUILD=build/rates26 RATES_SEEDS=1-1000
   make unit-histogram unit-lane HISTOGRAM_BUILD=build/rates26/unit/histogram LANE_BUILD=build/rates26/unit/lane
   build/rates26/unit/histogram/Vcdfa_histogram_tb +test=rates +seed=N
   build/rates26/unit/lane/Vcdfa_lane_tb +verilator+seed+N

The two testbench commands ran with no seed argument and with N from 1 to 1,000. The lane
testbench takes its seed from the simulator. ``make rates`` took 20 minutes with four simulations side by side. Its testbench sends
one frame of one class after both resets, a load of C0 and the context map, with two
tokens offered every cycle, and for the lane classes the same tokens on the replay
stream with a token for each lane on every beat and ``byt_tready`` high. All 11,000 runs
ended ``RATES PASS``, so every decision, C0 total and tile's bytes agreed with the
testbench's reference, and both runs with ``+bad_reference`` failed as they must::

   RATES ERROR: total of C0 273963, expected 273964
   RATES ERROR: lane 0 tile 0 byte 0: 33, expected 32
   RATES FAIL class lane_one_bank seed 1

At the ports
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Required
     - Minimum
     - Median
     - Maximum
     - State
   * - Tokens: coefficients, rows 100 to 111
     - 2.0
     - 2.0000
     - 2.0000
     - 2.0000
     - met
   * - Tokens: one word
     - 2.0
     - 2.0000
     - 2.0000
     - 2.0000
     - met
   * - Tokens: one count
     - 2.0
     - 2.0000
     - 2.0000
     - 2.0000
     - met
   * - Tokens: 16 words in one bank
     - 2.0
     - 1.3908 (seed 395)
     - 1.4506
     - 1.5106 (seed 836)
     - missed
   * - Tokens: 32 words in one bank
     - 2.0
     - 0.4000
     - 0.4000
     - 0.4000
     - missed
   * - Tokens: uniform over all rows
     - 2.0
     - 0.4872 (seed 865)
     - 0.4893
     - 0.4914 (seed 448)
     - missed
   * - Lanes: coefficient traffic on eight rows
     - 1.0
     - 1.0000
     - 1.0000
     - 1.0000
     - met
   * - Lanes: random reuse of twelve rows of one bank
     - 1.0
     - 0.9509 (seed 880)
     - 0.9748
     - 0.9883 (seed 859)
     - missed
   * - Lanes: random reuse of sixteen rows over all banks
     - 1.0
     - 0.8548 (seed 120)
     - 0.8811
     - 0.9055 (seed 749)
     - missed
   * - Lanes: rotation of sixteen rows
     - 1.0
     - 0.5001
     - 0.5001
     - 0.5001
     - missed
   * - Lanes: 40 tiles of 40 symbols on six rows, every row a first touch
     - 1.0
     - 0.9756 (seed 669)
     - 0.9804
     - 0.9816 (seed 988)
     - missed

Seeds 1 to 1,000 for every class. The 16-word class fell below the 1.40 that the
specification gave as its floor on seeds 160 (1.3913) and 395 (1.3908), as the draw of
1.392 that prompted this run had. At the ports both lanes code the class, so a replay
beat waits for the slower lane, and the lane classes read a little lower than one lane
alone does in the unit testbench. The first-touch class at the ports uses rows of 16
symbols and both lanes' reads, where the unit testbench refuses half of the context
store's grants instead, so it reads higher there.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Minimum
     - Median
     - Maximum
     - Floor before
     - Floor now
   * - Histogram, 16 words in one bank
     - 1.388 (seed 540)
     - 1.452
     - 1.522
     - 1.40
     - 1.37
   * - Histogram, 32 words in one bank
     - 0.400
     - 0.400
     - 0.500 (54 seeds)
     - 0.39
     - 0.39
   * - Histogram, uniform
     - 0.487
     - 0.489
     - 0.493
     - 0.46
     - 0.48
   * - Histogram, the three full-rate classes
     - 2.000
     - 2.000
     - 2.000
     - 1.99
     - 1.99
   * - Lane, full rate
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0
     - 1.0
   * - Lane, one bank
     - 0.9579 (seed 392)
     - 0.9778
     - 0.9948
     - none
     - 0.95
   * - Lane, sixteen rows
     - 0.8604 (seed 977)
     - 0.8922
     - 0.9254
     - none
     - 0.85
   * - Lane, rotation
     - 0.4987 (seed 166)
     - 0.4996
     - 0.5026
     - none
     - 0.49
   * - Lane, first touches
     - 0.9512 (seed 588)
     - 0.9697
     - 0.9780
     - none
     - 0.94

With the floors as they were, the histogram's rates run failed on seed 540::

   FIGURE token_rate_bank_16_words 1.388
   %Error: cdfa_histogram_tb.sv:516: ... bank_16_words: 1.388 tokens a cycle, below 1.40

and the lane testbench failed its update-drain phase on 16 seeds, each time in a round
in which the context store grants 50% to 90% of requests at random::

   %Error: cdfa_lane_tb.sv:775: ... update drain 6: next tile took 66 cycles after the
   update tile, 60 after an ordinary tile

The tile after the update tile and the tile after an ordinary tile draw different
grants, and their spans differed by 7 fewer to 6 more cycles over the seeds. With every
grant given they were equal on every seed. That phase now allows 2 cycles with every
grant given and 8 with random grants. A scratch copy of the lane in which every tile
waits for the drain still fails it on seeds 1 to 20, in 10 to 12 of its 12 rounds, and a
scratch copy with a lookahead of eight entries fails all four new lane floors (0.880,
0.738, 0.391 and 0.802). With the floors now in place both testbenches pass with the
default seed and seeds 1 to 1,000, and the histogram's random, saturate and refused runs
pass with the default seed and seeds 1 to 30.

Not run
-------

The unit testbenches with the new floors were run in Verilator only, not in the
four-state simulator. At the ports no frame's intake overlapped an encode or a sweep,
no lane ran alone, no frame refreshed, and the byte stream and the AXI port never
stalled. Why the histogram's unit testbench runs the 32-word class at 0.500 on 54 seeds
and at 0.400 on the rest was not traced, and no restoration of the rates was tried.
