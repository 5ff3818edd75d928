Floorplan
---------

The block is a rectangle with the 48 macros in three tiers above a south band of
logic, and the process and thermal monitor's keep-out in the south-east corner. The
floorplan script computes every coordinate from the synthesized standard-cell area and
the macro size (16.72 um x 84.00 um), so the outline followed the netlist until RTL
freeze and is now fixed. The figures below are those of the frozen RTL (commit
``6289bd2``, S = 8), whose synthesis has 111,860 cells.

Outline
~~~~~~~

Utilization is the standard-cell and macro area over the core area outside the
keep-out, which is a hard blockage. The standard-cell area counts every flop as the scan
flop that replaces it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Standard-cell area
     - synthesis, with scan flops
     - 18,394 um2
   * - Macro area
     - 48 x 16.72 x 84.00
     - 67,415 um2
   * - Core outside the keep-out
     - (cells + macros) / 0.62
     - 138,402 um2
   * - Core
     - that / (1 - 0.18 x 0.22), whole rows and sites
     - 144,174 um2
   * - Least core height
     - (3 x 84 + 2 x 0.576 + 2 x 1.08) / 0.78
     - 327.3 um
   * - Core width x height
     - aspect ratio at most 1.25, height in whole rows
     - 423.792 um x 340.200 um (1.246)
   * - Die
     - core and a 2.16 um margin on each side
     - 428.112 um x 344.520 um (147,493 um2)
   * - Keep-out
     - 18% of the core width by 22% of its height, to the die corner
     - 76.30 um x 75.06 um of core

The aspect-ratio limit binds at this area, not the height of the tiers, so the tiers
leave a band of 10.9 um between the top tier and the north edge of the core. Sign-off
reads utilization over the whole core, which gives about 59.5% for the same layout
before taps and repair buffers.

The keep-out carries no rows, a hard placement blockage, and a routing obstruction on
each of M1 to M7, so no cell, wire, strap or pin lies in it. Rows that would end inside
it are cut at its west edge, including the row whose lower rail lies on its north edge.

Macros
~~~~~~

Each store is a pair of columns, and the stores stand west to east in data-flow order:
H0, H1, C0, C1, C2, C3, L0, L1. Macro m of a store is bank m div 2 and position m mod 2.
Bank 0 is the bottom tier. Position 0 stands in the west column mirrored (MY, pins east)
and position 1 in the east column unmirrored (R0, pins west), so both face the channel
between them, which holds the store's muxes and data registers.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Channel between the columns of a store
     - 19.152 um (16.99 um of rows)
   * - Gap between two stores, back to back
     - 0.432 um, no rows
   * - Tier pitch
     - 84.576 um (gap 0.576 um, no rows)
   * - Bottom tier
     - 1.08 um above the keep-out
   * - Rows kept clear of a macro
     - 1.08 um on each side

The H0 west column stands on the west edge of the core and the L1 east column on its
east edge, and the channels take the rest of the width in equal parts. Rows narrower
than 14 um next to a macro would get no tap, so the plan leaves none: the gaps between
stores and between tiers are narrower than the row halo and carry no rows, and each
channel keeps 16.99 um. Macro corners are on the 0.048 um grid of the M4 tracks, so the
macros' M4 pins stand on track. The floorplan stage finds each macro by its master and by
the store in its instance name, places it, fixes it, and stops on a macro that misses
its slot or orientation or overlaps another.

The L0 east column and both L1 columns stand above the keep-out, so the L1 channel and
half of the L0 channel open onto no south band.

Pins
~~~~

Horizontal pins on the west and east edges alternate between M4 and M6, and vertical
pins on the north and south edges between M5 and M7. Positions are spread evenly over
each edge's span and put on a 0.192 um grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Pins
     - Pitch
   * - West
     - ``tok_*``, then ``rpl_*``
     - the south band and the first tier
     - 151
     - 1.066 um
   * - East
     - ``byt_*``
     - from 4 um above the keep-out to 4 um below the top
     - 84
     - 3.151 um
   * - North
     - ``axi_*``
     - from the west column of C0 to the east column of C3
     - 650
     - 0.335 um
   * - South
     - ``apb_*``, ``presetn``, ``pclk``, ``clk``, ``rst_n``, scan ports
     - west of the keep-out, with ``clk`` and ``rst_n`` at the middle of the die
     - 124
     - 2.816 um

Power grid
~~~~~~~~~~

The grid has M1 and M2 followpin rails, M5 straps over the logic and over every macro
joined to the macros' M4 supply bars, and a mesh of M6 and M7 straps. Nothing is drawn
above M7. Cuts between M6 and M7 are placed at a 0.078 um pitch, because the default
array breaks the V6 spacing rule.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pair pitch
     - Track share
   * - M5 (vertical)
     - 0.120 um
     - 5.4 um
     -
   * - M6 (horizontal)
     - 0.288 um
     - 5.4 um
     - 15.7%
   * - M7 (vertical)
     - 0.544 um
     - 8.1 um
     - 17.7%

A strap takes every track whose minimum-width wire would come within the wide-metal
spacing (0.072 um) of it, which is 7 tracks of 0.064 um for an M6 strap and 11 for an
M7 strap. The share is counted over the core by the floorplan script, which stops when
either layer passes 25%.

The supplies are fed at M7 points on a 40 um pitch, VDD on one grid and VSS on a grid
offset by half a pitch in both directions, each point on the nearest strap of its net
and none over the keep-out. A lattice point up to half a pitch outside the grid is
pulled onto the grid's edge, so that each net is fed along every edge (95 VDD and 114
VSS points). The script writes them as the sign-off configuration's power sources.
Without the edge points the VSS lattice ended 30 to 38 um from the west and east edges,
and the drop reached 4.30% at the H0 macros on the west edge.

The plan's static drop budget is 3% a rail. The block is estimated at 390 mW (about
310 mW of it in the macros at 6.45 mW each, an estimate because the abstracts carry no
power), which is 560 mA a rail at the typical corner's 0.7 V and allows 21 mV of drop a
rail. On the routed grid the sign-off command measures 2.61% on VDD (18.3 mV, at the C3
macros) and 2.56% on VSS (17.9 mV, at the C1 macros), in its drop check run alone
after the feed points were changed (sign-off 2).

Clocks
~~~~~~

``clk`` enters on the south edge at the middle of the die and runs as a trunk along the
south band, with a spine up each channel. The L1 channel and the east half of the L0
channel stand over the keep-out, so their spines branch from the L0 channel over the
tier-1 macros on M6 and M7, and that detour counts in the insertion and port-skew
budgets. ``pclk`` enters beside the register port on the south edge and has its own
small tree there. Clock wires are estimated on M5. The macros' clock pins are to arrive
about 50 ps before the channel registers that drive them, so that their 50 ps input hold
needs no delay cells.

Scan
~~~~

Synthesis maps no scan flops, so the floorplan stage replaces every flop but the
synchronizers' (``stage1`` and ``stage2`` of ``cdfa_sync`` and ``cdfa_reset_sync``)
with the scan flop of the same drive and threshold voltage (``DFFHQNx1`` to ``x3``
become ``SDFHx1`` to ``x3``), with its scan enable on ``scan_en``. Until the chains are
stitched by location after placement, each scan input is tied to its own flop's output.
The frozen RTL's netlist has 24,216 flops, and every one but the 20 synchronizer flops
becomes a scan flop.

After global placement the scan flops are stitched by location into 16 chains. Each clock
gets chains in proportion to its flops, at least one, so that no chain mixes clocks and
none needs a lockup latch. Within a clock the chains differ by at most one flop, and the
longest chain may exceed the even share (scan flops over 16) by at most 10%. The frozen
layout has 15 chains of 1,555 or 1,556 flops on ``clk`` and one of 863 on ``pclk``,
against an even share of 1,512.
