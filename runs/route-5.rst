Route 5
=======

Three more attempts at the global-route overflow of layout l5e, judged at placement or
global route on the same netlist, floorplan and grid as sign-off 6, at four threads.

Where the overflow sits
-----------------------

``scripts/congestion_by_pin_edge.py`` sums the congestion report by distance from the
nearest pin edge of the 48 macros. On the tree database of l5e, 1,371 of the first
global route's 1,432 tracks (95.7%) lie within 3 um of a pin edge, on either side, and
1,355 of them are horizontal::

    Horizontal further          31
    Horizontal within 3 um    1355
    Vertical   further          30
    Vertical   within 3 um      16
    total 1432 tracks, 1371 (95.7%) within 3 um of a pin edge of 48 macros

Each macro has its 267 signal pins on one edge, on M4 and mostly at a pitch of 0.288 um, under an
obstruction that covers M1 to M4 over the whole macro. Route 4 read the excess as the M6
jogs of vertical wires that a full channel pushes over the macros. The runs below test
that reading by giving the vertical layers more room, and test placement that makes
room for wires where the router sees congestion.

Runs
----

Figures are the router's at the first global route, and timing is the stage's own report
on global-route parasitics before repair, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks), of it M6
     - Within 3 um of a pin edge
     - Tightest area, share of die over 100%
     - WNS / TNS / hold (ps)
   * - l5e
     - none
     - 1,432, 1,352
     - 95.7%
     - 109%, 1.3%
     - -63.5 / -3,982.9 / -14.3
   * - 6a
     - routability-driven global placement
     - placement identical to l5e
     - not run
     - not run
     - not run
   * - 6b
     - routability-driven global placement, with the router's adjustments set before it
     - 1,215, not read
     - not read
     - 109%, 1.6%
     - -50.7 / -1,697.0 / -12.7
   * - 7a
     - M5 and M7 adjusted by 0.10 in place of 0.25
     - 716, 694
     - 99.3%
     - 116%, 5.5%
     - -113.4 / -5,829.0 / -15.2
   * - 7b
     - M3, M5 and M7 adjusted by 0.10
     - 620, 605
     - 99.8%
     - 119%, 7.3%
     - -93.8 / -11,804.5 / -13.6
   * - 6b and 7b
     - both, on 6b's tree database
     - 417, 397
     - 100.0%
     - 119%, 6.5%
     - -49.3 / -5,284.4 / -15.7

Without adjustments the placer saw no congestion, and 6a's placement came out identical
to l5e's. Given the router's adjustment of 0.25, the placer's routing estimate put the
top 5% of the die at 1.144 of the vertical target, swelled cells there and ended at 1.080.
Run 6b went through the whole route stage: 1,095 tracks after repair and the incremental
reroute (90.5% within 3 um of a pin edge), no violation after detailed routing, and 0.0 ps
of setup and +3.2 ps of hold in the stage's own report on extracted wires, against +3.8
ps for l5e.

With more room on the vertical layers no vertical overflow is left, yet over 99% of what
remains is still within 3 um of a pin edge. The vertical spill explains about half of
the overflow, and the rest comes with pin access itself, where 0.57 um gcells meet the
macros' obstruction. Run 7b also lowers the margin that the adjustment keeps for
detailed routing, and the router's own estimate of what detailed routing can fill rose
from 1.3% to 7.3% of the die over 100%, so it hides part of the overflow rather than
removing it.

Whose wires they are
--------------------

The nets over one overflowed gcell edge of the first route (x 230.28 to 230.85 um, y 143.64
um, 0.4 um inside the C2 column's pin edge) were listed with their pins and guides. All
eight cross the back-to-back macros of the C1 and C2 columns on M6, between logic in the
C1 channel and logic in the C2 channel. They include ``u_store_c3.rsp_data`` registers
placed in both channels, ``u_store_c2.rsp_data`` registers in the C1 channel and a gate in
the C1 channel that drives ``wd_in`` of a C2 macro. Counted over the tree database, the
stores' registers often stand outside their own channel:

.. list-table::
   :header-rows: 1

   * - Store
     - Registers
     - In its own channel
     - In another channel
     - In the south band
   * - C0
     - 383
     - 114
     - 117 (C1)
     - 152
   * - C1
     - 383
     - 298
     - 4
     - 81
   * - C2
     - 383
     - 265
     - 58 (C1)
     - 60
   * - C3
     - 383
     - 1
     - 168 (C2, C1)
     - 214
   * - H1
     - 266
     - 163
     - 103 (H0, C0)
     - 0
   * - L1
     - 235
     - 175
     - 60 (L0)
     - 0

The four candidate stores answer the context store with 256 bits each, and the cost
engine with 128 bits each. The context store's cells lie between x 190 and 295 um (median
237 um, in the C2 channel), so the placer draws the candidate stores' response registers
toward it, and their read data crosses the macro columns on M6, the only horizontal
layer over the macros.

Run 8 held each store's named registers to the columns of its own channel, from
the south band to the top tier, by a region per store before global placement.
The placer and the detailed placer keep every other cell out of a region, so the eight
regions took the south band's columns under the channels from the rest of the logic.
Placement ended at -1,930.5 ps (TNS -3,347,450 ps), on a path from lane 1's cache to a
write-data pin of L1 through buffers with 70 fF loads, and the scan stage's legalisation
then failed (``DPL-0036``, 60,334 sites short). The run was stopped there. A region
limited to the channels would also keep out the stores' own gates, which flat synthesis
leaves without their module's names.

Outcome
-------

No change reached zero, and none was kept. Layout l5e, signed off in sign-off 6 and
released in release 1.1, stays as it is, with 1,402 tracks after repair. The overflow
lies where the candidate stores' responses cross the macro columns toward the context
store and meet the macros' pin edges. A floorplan that places the context store and the
cost engine in the south band below the candidate channels, channels wider than the
floorplan's 19.1 um, and a macro with pins on two edges were not tried.

Not run
-------

Runs 7a, 7b and their combination with 6b stopped after the first global route. Their
repair, detailed routing and timing on extracted wires were not run. Run 8 stopped in
the scan stage. The views and the sign-off command were not run on 6b.
