Placement 4
===========

The RTL at S = 8 was taken through synthesis and placement four times on the designed
floorplan, with ideal clocks at the slow corner, 30 ps of setup uncertainty, the
derates of the constraints and wires estimated from placement. Each run changed the RTL
where the previous one showed the worst paths, and the last one added setup repair to
the placement stage. Placement runs took under three minutes on six threads.

Starting point
--------------

The placed layout of the RTL at commit ``6163c4b`` read WNS -346.0 ps and TNS
-453.0 ns. Of the first 3,000 failing endpoints:

.. code-block:: text

   u_histogram.entry_count     1534 endpoints   worst -346.0   fill path
   u_lane1.u_cache.row_known    768 endpoints   worst -178.0
   u_lane0.u_cache.g_way        213 endpoints   worst -160.3   row select fanout
   u_lane1.u_cache.way_tag       80 endpoints   worst -269.9
   u_store_c0 macros             72 endpoints   worst -168.2   row decode into write data
   u_lane1.u_cache.look_known     8 endpoints   worst -286.8

The histogram's fill added the store's word to the entry's counts read in the same
cycle, through a 12-way selection of 128 bits. The lane took the tag compare of its
lookahead, the pick of the first miss, the victim choice and the decode of the evicted
row into 24 row-bit clock gates in one cycle. Every lane way's row select drove 231
bits from one register. The context store's request row was decoded in each of the
four candidate stores from one register in the middle of the block.

Changes
-------

- Lane cache: the pick of the first missing row is registered and allocated in the
  next cycle, and the row-written bit is set a cycle after the eviction, from the
  eviction stage. The row chosen in a cycle is left out of that cycle's next choice.
  The lookahead grew from 8 to 16 entries to make up for the extra cycle, and the row
  select has one register copy per boundary.
- Histogram: the entry's word for a fill is read a cycle ahead of the fill, and the
  update sums are formed once per count position, so that a sum fans out to the 12
  entries instead of 96 counts.
- Context store: the request row and write flag have one copy per candidate store.
  Copies of the write data were tried and taken out again, because they moved the long
  wire ahead of the register.
- The replay and histogram input queues hold each slot in a register of its own, which
  the RTL check can map (sign-off 1 stopped on them as memories).
- Placement buffers the input ports and runs setup repair after ``repair_design``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - start
     - ``6163c4b``
     - 101,936
     - -346.0
     - -453.0
     - more than 3,000
   * - 1
     - ``80dce63``
     - 113,016
     - -302.7
     - -349.8
     - 3,955
   * - 2
     - ``abe0ae6``
     - 111,860
     - -111.3
     - -3.9
     - 161
   * - 3
     - ``abe0ae6``, setup repair
     - 111,860
     - +49.7
     - 0
     - 0

Run 1 moved the worst path to the histogram's update sums (update_lane to
entry_count, -302.7 ps) and to the per-store write-data copies (-245.9 ps). After run 2
the worst paths ran from the lane's write-back row into the L0 macro address
(-111.3 ps) and from ``byt_tready`` into the output skid buffer (-52.2 ps). Setup repair
in run 3 resized 36,097 cells, removed 2,012 buffers and inserted 1,689, and closed
every endpoint with 49.7 ps to spare at 61% of the core. The trial layout's target,
placed WNS no worse than 5% of the period (-48 ps), is met by run 3.

The lane's workload rate rose from 0.9723 to 0.9966 with the deeper lookahead, and the
bench's floor was set to 0.996. All ten bench runs pass on each RTL above.

Open
----

- The synthesized netlist grew by about 10,000 cells, most of it the deeper lookahead
  (two lanes of eight more entries with their tag compares) and the row-select copies.
- The clock tree and hold repair are judged in the records of the later stages.
