Placement 1
===========

First run of the full RTL (S = 32) through synthesis, floorplan, power grid, global and
detailed placement, on the seven-layer stack. Timing is at the slow corner with ideal
clocks, 30 ps of setup uncertainty, 5% derates on cells and nets and 10% on the macros,
and wires estimated from placement. Scan flops are in, chains are not stitched.

Synthesis
---------

Synthesis gave 149,903 cells, 27,994 of them registers, and estimated the clock met
with 6 ps to spare. That is almost twice the planned 79,000 instances, and above the
110,000 cells at which a sign-off run is known to fit this machine. SLVT cells are
14.9% of the total. The netlist is flat, so only registers, clock gates and macros can
be counted by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_cost_engine``
     - 5,091
   * - ``u_lane0``, ``u_lane1``
     - 4,441 each
   * - ``u_histogram``
     - 3,015
   * - ``u_context_store``
     - 2,996
   * - ``u_store_*`` (eight, with the 48 macros)
     - 2,582
   * - ``u_apb_regs``
     - 1,896
   * - ``u_axi_manager``
     - 1,410
   * - ``u_replay_in``
     - 1,393
   * - ``u_byte_out``
     - 498
   * - ``u_frame_ctrl``, ``u_token_in``, ``u_token_map``, reset synchronizers
     - 439

Layout
------

The outline came to 435.672 um x 349.920 um of core (aspect ratio 1.245) at 62.0%
utilization outside the keep-out, with channels of 20.64 um. The floorplan stage
placed and checked all 48 macros and replaced 28,102 of 28,122 flops with scan flops.
Placement added 1,537 buffers in repair and ended at 61.4% of the core. The floorplan
check passed.

.. code-block:: text

   wns max -230.6
   tns max -770496.7
   worst slack min -9.7

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Stages
   * - ``u_context_store.request_row[3]``
     - ``u_store_c0`` macro 4, ``wd_in[58]``
     - -230.6
     - row arithmetic (a carry chain of majority cells, 350 ps), a buffer tree to about
       170 loads (320 ps), write-data select with its own buffers into the macro
       (390 ps)
   * - ``u_lane0.u_cache.look_count[2]``
     - ``u_lane0.u_cache.way_slot[4][7][14]``
     - -202.3
     - hit and slot select (530 ps, ending in a fanout of 27), CDF adaptation add with
       a ripple carry (330 ps), write select into the way (190 ps)

The context store's path forms a row number and then steers 128 bits of write data
into the macros by it. The fix belongs in ``cdfa_context_store``: register the
decoded macro select a cycle ahead of the data. The lane path is the adaptation forward
of back-to-back symbols, which the plan allows a single cycle. Its select fans out to
every way before the adder, and the adder itself ripples, so the lane's owner has to
form the select earlier or build the adder as a prefix tree.

The worst hold slacks (-9.7 ps) are input ports with a zero minimum delay straight
into their first register. They are left to hold repair after the clock tree.

Second run
----------

A second run took a later RTL revision (149,649 cells, 28,109 registers) with the core
clock and reset pins moved to the middle of the south edge. The outline grew to
436.320 um x 349.920 um. The histogram's count update became the worst path:

.. code-block:: text

   wns max -391.4
   tns max -1059033.7
   worst slack min -9.7

It starts at ``u_histogram.update_entry[4]`` and ends at
``u_histogram.entry_count[398]``: an entry match over wide AND trees (about 700 ps,
several stages in LVT with slews near 100 ps), then the merge select to the counts,
which fans out to 15 and 9 loads (about 520 ps). No timing repair ran after
placement, so the slow LVT stages are still unsized. A third run, on the RTL of a
clean ``make`` with the shift budgets in the constraints, is the last row below: the
lane 1 cache's tag compare into ``look_known`` leads, and the histogram path follows
at -386.6 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Worst path
   * - 1
     - 149,903
     - -230.6
     - -770.5
     - -9.7
     - context store to macro write data
   * - 2
     - 149,649
     - -391.4
     - -1,059.0
     - -9.7
     - histogram entry match to count
   * - 3
     - 146,784
     - -403.2
     - -1,185.8
     - -9.5
     - lane 1 cache tag compare to ``look_known``

Not run or not checked
----------------------

No clock tree, routing or timing repair was run, so overflow and DRC counts do not
exist yet. The shift mode was not timed at placement. The scan chains are not
stitched. The outline is provisional until RTL freeze.
