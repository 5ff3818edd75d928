Power grid and static drop
==========================

The block ``cdfa`` carries its supplies on M1 to M7 only, because the die has no M8
or M9. Followpin rails on M1 and M2 feed the rows, M5 straps run over the logic and
over every macro, and a mesh of M6 and M7 straps spreads the current from the M7 feed
points. The grid is built by ``flow/grid.tcl`` with the strap sizes that
``scripts/floorplan.py`` plans. The figures below are counted in the routed database
of route 3 (``build/cdfa/final/cdfa.def`` of that build), whose grid layout l8 of
release 1.5 repeats from the same floorplan, and the drop and power come from sign-off
9 on l8.

Grid by layer
-------------

VDD and VSS run in pairs on every layer. The pitch is that of a pair, and the track
share is the part of the layer's tracks across the core that the straps and their
spacing to the next wire take.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width
     - Pitch
     - Straps (VDD, VSS)
     - Track share
   * - M1
     - horizontal, across the tracks
     - followpin rails over the cells' own rails
     - 0.018 um
     - 0.54 um (rows of 0.27 um)
     - 630, 631
     - none of the cells' tracks
   * - M2
     - horizontal
     - followpin rails
     - 0.018 um
     - 0.54 um
     - 630, 631
     - 1 of the 7 tracks of a row (14.3%)
   * - M3, M4
     -
     - no straps, only the via stacks from M2 to M5
     -
     -
     -
     - 0
   * - M5
     - vertical
     - straps over the logic, joined to the macros' M4 supply bars where they cross
     - 0.120 um, pair 0.072 um apart
     - 5.4 um
     - 79, 79
     - 7.2%
   * - M6
     - horizontal
     - mesh
     - 0.288 um, pair 0.096 um apart
     - 5.4 um
     - 63, 63
     - 13.3% (limit 25%)
   * - M7
     - vertical
     - mesh and feed points
     - 0.544 um, pair 0.192 um apart
     - 8.1 um
     - 52, 52
     - 15.1% (limit 25%)

The M6 and M7 shares are those of ``scripts/check_grid_share.py`` (``make -f
checks.mk check-grid``), which passed on the placed and on the routed DEF. It counts
708.8 of 5,316 M6 tracks and 1,001.0 of 6,622 M7 tracks as taken, adding the
wide-metal spacing of 0.072 um to each strap. The floorplan script counts more
strictly, taking every track whose minimum-width wire would come within that spacing of
a strap, and plans 15.7% of M6 and 17.7% of M7. Both lie well under the
specification's limit of 25%. The M5 share was counted with the check's rule for this
note, and each M2 rail stands on the track at the row boundary, one of the seven M2
tracks of a row. The cuts between M6 and M7 stand at a 0.078 um pitch, because the
default via array breaks the V6 spacing rule. No strap enters the keep-out.

Feed points
-----------

The supplies are fed at M7 points on a 40 um pitch, VDD on one lattice and VSS on a
lattice offset by half a pitch in both directions. ``flow/ir_sources.py`` puts every
point on the nearest M7 strap of its net, pulls lattice points up to half a pitch
outside the grid onto its edge so that each net is fed along every edge, and leaves out
the keep-out. It writes them to ``signoff/cdfa.power.toml`` (``make power_sources``),
and ``make signoff`` stops when the committed points differ from those of the layout.
Coordinates are in microns from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Rail
     - Points
     - First point
     - Mean current a point
   * - VDD
     - 95
     - (15.046, 14.716)
     - 5.3 mA (estimate)
   * - VSS
     - 114
     - (6.210, 4.716)
     - 4.4 mA (estimate)

The mean currents are the workload power of sign-off 4 at 0.7 V (499 mA a rail; sign-off 5's 349.8 mW gives 500 mA) shared
over the points.

Static drop
-----------

Sign-off 8 ran the static drop on the routed grid at the typical corner (0.7 V), with
the workload's power and ideal supplies at the feed points. Both figures are estimates,
because most of the power is that of the macros, whose abstracts carry no power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
     - Share of the 3% limit
     - Left for the chip
   * - VDD
     - 2.63%, 18.4 mV (estimate)
     - ``u_store_c0`` macro 3 at (152.4, 204.8)
     - 88%
     - 0.37%, 2.6 mV
   * - VSS
     - 2.56%, 17.9 mV (estimate)
     - ``u_store_l1`` macro 0 at (381.7, 120.2)
     - 85%
     - 0.44%, 3.1 mV

The drop rests on 349.6 mW, the power of the bench's workload at the typical corner
(estimate, sign-off 9). The split below is sign-off 4's 349.3 mW on route 3. Of this, 310.3 mW is the 48 macros at 6.47 mW each, which is the 3.5 mW
per macro that the specification sets as an estimate added to about 2.97 mW of clock
and leakage power in the macro's typical-only Liberty view. Counting both is
pessimistic and was kept on purpose (design review, finding 14). The remaining 39.0 mW
is the logic (18.1 mW clock tree, 18.0 mW registers, 2.9 mW combinational gates), from
the activity of the workload run without glitches.

The drops of the block and of the chip's distribution down to the feed points add. If
the chip holds each rail to the same 3% at the cells, the block's own drop leaves the
chip 2.6 mV on VDD and 3.1 mV on VSS between its supply and the block's M7 points.
The chip team should set its share from these figures, and note that they will move
with the closing sign-off run and with any power model of the macros.
