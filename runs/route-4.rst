Route 4
=======

Global-route overflow over the store channels, judged on the layout of route 3 and
then taken through detailed routing on the RTL with the drain behind the next tile.

Route 3 ended global routing with 1,144 tracks of overflow on 1,093 gcell edges, and the
incremental reroute after repair still had 1,100 tracks on 1,074 edges. Detailed routing
cleared it, but the global route was not clean. The stage's own table puts 1,094 of the 1,144
tracks on M6::

    M6             2210703        724531           32.77%             2 /  0 / 1094
    Total         14170652       4050051           28.58%             4 /  3 / 1144

Where the overflow sits
-----------------------

The congestion report is written again by the reroute after repair, so it holds that route's
1,064 entries, of which 1,027 are horizontal. None of them lies at the AXI pins on the north
edge, at the west or east pin edges or among the clock gates, and two lie in the south band.
The rest lie over the macro columns, mostly in tiers 1 and 2 and within about 6 um of a
macro's pin edge, and are worst beside the candidate stores.

.. list-table::
   :header-rows: 1

   * - Place
     - Entries
     - Overflow summed over entries
   * - Over the C0 to C3 macros
     - 695
     - 765
   * - Over the H0, H1, L0 and L1 macros
     - 132
     - 134
   * - Inside the store channels and the gaps
     - 235
     - 277
   * - South band
     - 2
     - 3

Only M6 runs east and west over a macro column, because the macros block M1 to M4 and the tiers
stand 0.576 um apart. Across the two macros between the C2 and C3 channels, M6 carries about 3.7
wires a gcell row in the middle and up to 6.3 near the pin edges, against about 6 tracks. The
excess near the edges comes from vertical wires that the router laid on M5 and M7 over the
macros beside a full channel, each with an M6 jog back to its pin. In the C3 channel, between
tiers 1 and 2, the vertical wires are the six macros' read data on the way to the store's read
registers (about 790 of 1,940 net segments), and most of the rest belongs to the row cache of
lane 0, which the placer had spread into the C3 channel. Lane 0's cache stood mostly under the C3 channel (median
x 287 um), and the read registers of C3 sat 40 um west of their channel, beside the context
store's response registers. The nets were found by tracing from each net to the registers and
macro pins that it reaches, not by their names.

Fix
---

Global placement now caps the cell density of every store channel at 25%, by partial
blockages over each gap between macro columns that is wider than 5 um, from the bottom of tier
1 to the top of tier 3. The columns are found from the placed macros. The blockages are removed
after global placement, because the taps and end caps stand under them and detailed placement
would fail on them. With the cap, the lane caches and most of the channel logic move to the
south band (lane 0's cache from 44% to 86% of its registers below the tiers), where six layers
carry the east-west wires. The first global route fell from 1,144 to 119 tracks, and the
reroute after repair from 1,100 to 56, on 56 gcell edges that all kept free tracks. The
tightest area, (345.4, 75.2) to (347.7, 77.5) um, stood at 105% of what detailed routing can
fill, with 0.1% of the die above 100% (the router's lines are kept in the Tools folder's log
excerpts, Route 4).

What remains is spread over M2 to M7: vertical edges in the C2, C3 and L0 channels near the
tier 1 to tier 2 boundary (the stores' read data, which now run down the channel to read
registers that the cap also pushed into the south band), a few at the north edge and by the
keep-out corner. The cap therefore overshoots for the stores' own logic. The channels ended at 9
to 15% density, below what C0's channel held before (18 to 26%), when it held little but its
store.

Runs
----

Every run started from the same netlist and stopped after the global route, its repair and
the incremental reroute. Timing is the stage's own report at the slow corner on global-route
parasitics, before and after the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - First GR overflow (tracks / edges)
     - After repair
     - Tightest area, share of die over 100%
     - WNS / TNS before repair (ps)
     - Hold before repair (ps)
     - WNS / TNS / hold after repair (ps)
     - Cells
   * - Route 3 (before)
     - 1,144 / 1,093
     - 1,100 / 1,074
     - 106%, 0.7%
     - -44.8 / -687.2
     - -4.3
     - 0.0 / 0.0 / 5.5
     - 134,384
   * - M6 adjustment 0.10, global route only
     - 30 / 30
     - not run
     - 121%, 2.4%
     - not reported
     - not reported
     - not run
     - not counted
   * - Tiers 2.88 um apart, rows cut in the gaps
     - 1,511 / 1,438
     - 1,531 / 1,480
     - 107%, 1.2%
     - -120.9 / -10,398.4
     - -18.6
     - 0.0 / 0.0 / 5.3
     - 137,948
   * - Channel cap 25%
     - 119 / 118
     - 56 / 56
     - 105%, 0.1%
     - -38.4 / -190.2
     - -21.3
     - 0.0 / 0.0 / 5.0
     - 140,446
   * - Channel cap 40%
     - 254 / 250
     - 166 / 166
     - 104%, 0.2%
     - -42.1 / -892.6
     - -7.0
     - 0.0 / 0.0 / 4.9
     - 137,669

Route 3 had no router violations after detailed routing. The other runs were not routed in
detail, so their violations are not known.

A lower M6 adjustment alone gave the router the tracks, but packed the pin edges beyond what
detailed routing can fill (121% at the C2 channel's west pin edge, 2.4% of the die over 100%), so it hides the
overflow rather than removing it. Wider tier gaps, taken from the unused height above tier 3,
made it worse: the placement moved, overflow shifted to the C0 and C1 pin edges and into the C1
channel, and the worst slack at global route, before repair, lost 76 ps. A cap of 40% kept 30% of the two lanes'
cache registers in the tiers (20% at 25%, 66% before) and left more overflow than 25%. A second global route of route 3's database with 50
congestion rounds stopped at the same 1,144 tracks after 10, so more rounds do not clear it.

Detailed routing with the cap
-----------------------------

The cap went into ``flow/place.tcl`` (commit ``9738bb3``) and the flow ran from the
netlist of the new RTL (commit ``e72c80f``) to the final database twice, once with the
placement script before the cap (l5) and once with it (l6), both at six threads or
fewer, from the same synthesis, floorplan and grid.

.. list-table::
   :header-rows: 1

   * - Layout
     - First GR overflow (tracks)
     - After repair
     - Router violations
     - WNS / TNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - l5, no cap
     - 1,432
     - 1,402
     - 0
     - 0.0 / 0.0
     - 3.8
     - 89,063
   * - l6, channel cap 25%
     - 189
     - 119
     - 0
     - 0.0 / 0.0
     - 5.6
     - 89,098

Timing and area are the flow's own report after detailed routing. On the new netlist the
cap leaves 119 tracks, against 56 on route 3's netlist, so the overflow is not zero.

The cap did not stay in the design. A clean build of commit ``9738bb3``, which
reproduced l6 exactly, stopped in its view checks, and their timing of the block under
the mode's SDC with extracted parasitics read -1.7 ps of setup at the slow corner, on
the ``axi_wready`` input, which reached +36.1 ps in l5 (the internal worst of l5 is
+12.7 ps)::

    l6  port axi_wready input -1.698608 48.127136
    l5  port axi_wready input 36.064697 46.897644

The cap pushed the logic behind the AXI write channel out of the north half toward the
south band, so that input's path grew by about 38 ps. The flow's own report had read
0.0 for both layouts. It times with its own parasitic estimate, which differs from the
extracted figures by tens of picoseconds either way (route 3: 0.0 in the flow, +38.1 ps
in sign-off 4). The cap was taken out again (commit
``6ab6d65``) and the closing run was built without it, so the global-route overflow of
the design is that of l5, 1,402 tracks after repair, and stays open. A cap that leaves
the AXI logic and the stores' read registers where they are has not been tried.

Lane caches held to the south band
----------------------------------

A fourth attempt, on l5's netlist, floorplan and grid (a build of commit ``1bbbf31``, whose
synthesis and floorplan are l5's), aimed at the cause found above without touching the AXI
logic or the stores' read registers: before global placement, an inclusive region over
the south band (x 2.16 to 349.0 um, y 2.16 to 77.0 um, west of the keep-out and below
tier 1) took the 7,754 registers of the two lanes' row caches, found by their register
names; every other cell stayed free. The flow ran at four threads through placement and
the tree, and then the global route alone (a copy of the route script that stops before
detailed routing). It failed at once:

- Placement: WNS -132.4 ps, TNS -19,504 ps with ideal clocks, on the caches' own
  slot-to-slot paths (``u_lane1.u_cache.g_way[0].slot[8][3]`` to
  ``g_way[3].slot[8][13]``), against 0.0 for l5. The region holds the registers, but
  synthesis leaves the caches' gates without their module's names, so the gates were
  not in it and stayed between the registers and the stores above the band.
- After the tree: WNS -66.7 ps, TNS -4,635 ps.
- Global route stopped in congestion (``GRT-0116``): 1,220,519 tracks of overflow on the
  first routes, and 432,629 after the last round, against 468,073 and 1,432 for l5. The
  router counted 16,469 nets that must cross the band's upper edge (y 78.7 um) against
  13,128 tracks across it.

So the caches talk to the context stores above the band through more wires than the
band's upper edge can carry, once the cache registers sit below it. The region was not
kept. A region would need the caches' gates as well (by hierarchy kept in synthesis, or
by tracing each gate whose inputs and loads are all cache registers), and it would still
have to leave the cache next to the stores that fill it; neither has been tried. 

A fifth attempt read the 25% adjustment as the wrong yardstick over the macros: it keeps
room for cell pins and their vias, and no cell stands under M6 over a macro. On l5's
tree database (the same build), the global route ran with M6 adjusted by 10% everywhere
and then cut by a further 14% in 51 regions that cover everything but the macro bodies
(the south band, the strip above tier 3, the channels and gaps, the tier gaps), so that
only the macros' M6 kept 90%. The router has no way to raise capacity in a region, so
the split had to be written as a cut outside the macros. M6 went from 2,210,703 to
2,454,935 tracks, and the overflow rose from 1,432 to 6,831 tracks (6,761 on M6; 6,808
after repair), 120% in the tightest area (the C1 channel's east edge at the tier 2 to
tier 3 gap) and 2.2% of the die above 100%. 6,723 of those tracks sit in the channels:
a region cut acts on the capacity already adjusted and rounds down, so the channels ended
below their former M6 capacity (15 tracks against a use of 25 at the worst edge), and
the router also drew more wires over the macros to their pin edges. Not kept. The
overflow of the closing layout stays at 1,402 tracks after repair, with five attempts
recorded here.

Not run
-------

No run reached zero overflow, so detailed routing, extraction, the hold figure after routing
and the flow's final report were not run for any of the changes. The channel cap costs about
6,000 cells (140,446 against 134,384 at global route), mostly buffers on the longer wires from
the south band, and leaves 21 ps of hold to repair before routing. A cap that keeps each store's
read registers and read multiplexers in its channel, while still moving the lane caches out,
has not been tried. Neither has an exemption from the cap for the cells that drive or load
macro pins, which would address the residue directly.
