Route 1
=======

The placed database of placement run 2 (149,649 cells) was taken through scan
stitching, the clock tree, global and detailed routing, fill and the GDS merge on the
seven-layer stack, with signals on M2 to M7 and clocks on M4 to M7. The first pass used
the tree builder's own clock tree, the second and third the designed trunk of clock tree
run 1. The third pass adds repair on extracted wires after detailed routing. All three
routed without a router violation.

Global route
------------

The global router was given a capacity adjustment of 0.25 on every layer. It ended with
edges over that adjusted capacity but none over the real track count.
2,234 gcell edges exceeded the adjusted capacity by 2,293 tracks, each with free tracks
left, and the tightest area, (94.6, 251.9) to (96.9, 254.2) um, stood at 113% of what
detailed routing can fill, with 1.1% of the die above 100% (the router's lines are kept in
the Tools folder's log excerpts, Route 1).

The tightest area is the H1 channel at the third tier, where the histogram's count
registers sit between two macro columns. Timing on global routes was far behind the
placement estimate, and repair on the global routes took the worst setup slack from
-200.5 to -190.2 ps and the worst hold slack from -29.0 to +3.2 ps. The stage's log also
named a worst path from ``u_histogram.fill_entry[0]`` to
``u_histogram.entry_count[1937]/D`` at -132.5 ps; this record does not say on which
parasitics that line was taken, and it differs from the -190.2 ps above.

Detailed route
--------------

Detailed routing took 123 s on 8 threads and converged in nine iterations from 23,173
violations to none. On extracted wires the worst setup slack is -93.0 ps, in the
histogram's count update (``u_histogram.update_lane[3]`` to ``entry_count[1809]``). The
worst hold slack, -5.1 ps at the fast corner, is from ``u_histogram.writeback_data`` into
the write data of macro 5 of store H0, whose input hold is 50 ps.

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock tree
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Edges over adjusted capacity
     - Router violations
     - Wire (um)
     - Area (um2)
   * - 1, global route after repair
     - builder's own
     - -124.5
     - -124.1
     - +2.0
     - 1,484
     -
     -
     - 95,323
   * - 1, detailed route
     - builder's own
     - -124.5 (estimate)
     - -124.1 (estimate)
     - +2.0 (estimate)
     - 1,484
     - 0
     - 2,982,663
     - 95,323
   * - 2, global route after repair
     - designed trunk
     - -190.2
     - -226.8
     - +3.2
     - 1,977
     -
     -
     - 95,825
   * - 2, detailed route, extracted
     - designed trunk
     - -93.0
     - -99.4
     - -5.1
     - 1,977
     - 0
     - 3,023,793
     - 95,825
   * - 3, global route after repair
     - designed trunk, macros aimed at 50 ps
     - -160.4
     - -136.6
     - +5.1
     - 3,196
     - -
     - -
     -
   * - 3, after repair on extracted wires
     - designed trunk, macros aimed at 50 ps
     - -33.8
     - -13.5
     - +4.9
     - 3,196
     - 0
     - 2,981,547
     - 95,901

Repair on extracted wires
-------------------------

Timing read on global routes is far more pessimistic than on extracted wires, so the
third pass repairs once more after detailed routing, on extracted wires, with each round
routed and extracted again. One round was kept and the second undone for too little
gain:

.. code-block:: text

   RCX-0911 Round 1 kept: setup slack -33.853, total -13481.096, hold slack 4.947, pins at or over limits 0.
   RCX-0912 Round 2 undone: too little gain.

The router's rerun converged to no violation again (69.7 s). The worst paths left are
the histogram's count update (``u_histogram.update_entry[1]`` to ``entry_count[1012]``,
-33.8 ps), and the hold misses into macro 5 of store H0 are gone.

In every pass the worst path in the flow's own timing is ``scan_in[15]`` into the scan
input of a ``pclk`` register (-50.8 ps in pass 2 and -31.5 ps in pass 3 on extracted wires). The flow leaves ``scan_en``
free so that the shift paths get hold repair, and the constraints clock the scan ports by
``clk``. In mode func this path does not exist, and in mode shift the ``pclk`` chain on
``scan_in[15]`` and ``scan_out[15]`` has to be timed against ``pclk``.

Fill and GDS
------------

In pass 3, fill placed 1,555,053 filler cells (plain fillers, no decaps, since decaps placed after
routing can break spacing to wires). The GDS merge streamed the routed DEF with the
seven-layer technology LEF and the platform's layer map, took the cells' layouts from the
LVT and SLVT GDS and kept them as instances:

.. code-block:: text

   merge: fakeram_256x128 has no layout and stays a black box
   merge: wrote build/backend/cdfa/final/cdfa.gds, 213 cells, 0 errors

The kit ships no GDS for ``fakeram_256x128``, so the macro is an empty cell and sign-off
treats it as a black box. The GDS holds no layer above M7 (the merge checks layers 75 to
95 and fails on any shape there).

Scan shift
----------

The scan-shift simulation ran on the final netlists of passes 2 and 3 in Icarus with the kit's cell
models (LVT and SLVT copies made at run time), both clocks at 10 ns with ``scan_en`` and
``test_mode`` high. Every chain took 1,880 cycles of a pseudo-random pattern, and each
bit that left a chain was compared with the bit sent one chain length earlier, inverted
for a chain of odd length. It took about 35 minutes for each run.

.. code-block:: text

   scan: chain 7 length 1816 checked 64 bits, 0 wrong
   scan: chain 15 length 863 checked 1017 bits, 0 wrong
   scan shift: PASS

Both passed in the same way. Each netlist with the scan input of the middle flop of chain 3 tied low failed on
that chain alone, as it should:

.. code-block:: text

   scan: chain 3 length 1815 checked 65 bits, 27 wrong
   scan shift: FAIL

Not run or not checked
----------------------

The router's DRC count is the router's own. KLayout's DRC, LVS, IR drop and the sign-off
timing were not run on these databases. Pass 1's detailed-route timing was only
estimated from global routes. Extraction used the platform's nine-layer rules, whose M1
to M7 are those of the seven-layer stack. No pass meets timing: the histogram's count
update is RTL work. The global router's edges over its adjusted capacity were
accepted because every one of them still had free tracks.
