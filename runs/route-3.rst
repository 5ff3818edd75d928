Route 3
=======

The RTL of commit ``6289bd2`` (S = 8, 111,860 synthesized cells, 24,200 registers) was
taken from synthesis to GDS with the placement of placement 4, run 3, a new clock-tree
script and scan chains ordered by clock net. The figures below are from the clean build
of commit ``abe72d5`` plus the scan change of the next commit, run by ``make final gds``
with six threads in about ten minutes. The same stages at four and eight threads gave
the same cell counts.

Clock tree
----------

Route 2 hung every clock gate on its channel's spine, balanced branch means with chains
of BUFx2 in 18 ps steps, and ended with 358 to 720 ps of insertion, about 3,500 delay
buffers and 28,957 hold buffers. At the fast corner the chains shrank to about 10 ps a
stage, so branches balanced at slow were 100 ps apart at fast. Fourteen tries on the
scan database of the same netlist led to the present script:

- Each tier of a channel, and each band segment, has a register tap and a gate tap.
- A clock gate whose registers reach several tap regions gets a copy in each, placed
  among its registers and fed from that region's gate tap (240 copies in this netlist).
  One lane way's 231 registers span two channels and most tiers, and its gate's single
  tree had taken about 250 ps.
- Trees are built leaves first in three passes (taps, gate outputs and ``pclk``; spines
  and gate taps; trunk), and each pass balances against the delay found behind its sinks.
- Only the taps are balanced, with at most four BUFx4 stages chosen against both corners.
- Each macro has its own BUFx12 clock buffer, fed from the ungated clock buffer within
  60 um that comes closest to 50 ps ahead of the registers driving the macro.
- Hold repair in this stage may use the kit's HB delay cells.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree)
     - Route 2, run 4
     - Route 3
   * - Register clock arrival, slow
     - 358.7 to 719.6 ps
     - 455.1 to 517.1 ps (spread 62.0)
   * - Register clock arrival, fast
     - not reported
     - 252.4 to 290.6 ps (spread 38.2)
   * - Port registers, slow / fast spread
     - 70.7 ps about the mean (AXI)
     - 26.2 / 11.3 ps
   * - Macro lead over its registers, slow / fast
     - -115 ps at FF on C3
     - 35 to 92 / 7 to 50 ps
   * - Delay stages, longest chain
     - about 3,536, 17
     - 109, 4
   * - Largest clock-pin slew, slow
     - 442 ps (sign-off 1)
     - 105 ps
   * - Hold buffers after the tree
     - 28,957
     - 1,966

Scan order
----------

With the new tree, a first routed run still held 10,401 hold buffers, and 7,500 of them
ended at scan inputs, mostly in the lanes' gated cache ways, whose chain neighbours sat
on other gates' branches. The chains now take, within each 30 um tile of a slice, the
flops of one clock net one after another. That left 4,647 hold buffers after routing.

Route
-----

Global route warned of 1,100 tracks of overflow left in memory before the incremental
reroute after repair, which ended with an overflow of 10. Detailed routing finished
with no violation, and the repair on extracted wires kept one round.

.. code-block:: text

   global route, before repair   wns -44.8 ps   tns -687.2 ps   hold -4.3 ps
   routed, extracted             wns   0.0 ps   tns     0.0     hold +5.5 ps
   router violations             0

.. list-table::
   :header-rows: 1

   * - Cells in the final DEF
     - Count
   * - Logic from synthesis (after resizing and removal)
     - 109,103
   * - Repair buffers and remapped gates
     - 18,098
   * - Hold buffers
     - 4,647
   * - Clock tree (buffers, gates and copies)
     - 2,896
   * - Taps
     - 17,884
   * - Fill and decap
     - 363,580

The design has 134,744 cells without taps and fill (about 200,000 in route 2). The
flow's own timing figures are estimates of the router's extraction; sign-off 2 gives
the judged ones.
