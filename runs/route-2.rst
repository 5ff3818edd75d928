Route 2
=======

The RTL at S = 8, after the area and rate changes (synthesis 101,936 cells, 23,161
registers), was taken from synthesis to GDS four times on the seven-layer stack with
8 threads. Each run decided something.

Placement
---------

Placement with ideal clocks ended at WNS -391.5 ps and TNS -400.6 ns. Of the first 3,000
failing endpoints, 2,609 are in the lanes' row caches:

.. code-block:: text

   u_lane1.u_cache    1576 endpoints   worst -391.5
   u_lane0.u_cache    1033 endpoints   worst -342.6
   u_store_l1 macros   127 endpoints   worst -286.4
   u_store_c0 macros    80 endpoints   worst -118.5

The lane paths run from the lookahead's row registers (``look_row``) through the tag
compare of eight ways, the first-touch bit select of 768 row bits and the hit logic
into ``read_way`` and ``look_known``, about 30 cell levels. The store paths run from a
lane request through the combinational grant and the macro select to the macro pins
of L1, whose channel stands over the keep-out.

Clock tree
----------

The clock-gated registers that the area changes brought in (about 230 gates: the
histogram's counts, the lane ways and row bits, the context store's buffers) each get a
tree under the channel mouths. The trunk then balances branches up to 700 ps long with
2,531, 776 and 229 delay buffers in three rounds, and ``clk`` reaches its port registers
at 715 ps on average, against 446 ps on the earlier, less gated netlist.

The first of these runs used a clock-tree script in mid-change and hung SRAM clock pins
under gated leaves. Equivalence of the final netlist against the synthesized one then
failed at 33 macro clock pins, and hold at the macros reached -222 ps. The script now
lets a macro join only a leaf whose tree reaches the ``clk`` port through buffers and
inverters alone, and the last run was repeated from the clock tree on.

Hold repair stopped at its buffer limit after 28,957 buffers, and setup repair added
8,289. The routed design holds about 200,000 cells and 0.29 million fill cells, twice
the synthesized count.

Route
-----

Every run routed with no router violation. Fill takes decaps before one-site fillers,
which took the fill from 1.19 million instances to 0.29 million.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Router violations
   * - placement
     - S = 8, area and rate changes
     - -391.5
     - -400.6
     - -9.7
     -
   * - 2
     - clock tree in mid-change
     - -296.3
     - -164.9
     - +0.3
     - 0
   * - 3
     - designed trunk, final script
     - -128.7
     - -153.1
     - +3.1
     - 0
   * - 4
     - macros on ungated leaves only
     - -126.1
     - -167.2
     - -74.5
     - 0

The worst setup path of run 4 is the lane's row-bit clock-gate enable
(``u_lane1.u_cache.look_row[1][0]`` to ``g_known[4].u_gate``, -126.1 ps), then the
histogram's write-back row into the H1 macro pins (-122.6 ps). The worst hold paths run
between the gated clock branches of lane 1's cache ways (``g_way[1].slot`` to
``g_way[0].slot``, -74.5 ps), which the hold repair did not reach before its limit.

Open
----

- The lane cache's lookahead path needs another pipeline stage, and the stores' grant
  path a registered macro select, before placement meets 952 ps.
- The gated clock branches need balancing in the tree, or fewer gates, before hold can
  be repaired with a reasonable number of buffers.
- The routed cell count is above the size at which a whole sign-off run is known to
  fit this machine.
