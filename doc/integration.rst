Integration notes
=================

Narcissus-CDFA is delivered as one hardened block, ``cdfa``, for each of the
transcoder's eight encoder pipelines. This page lists what the chip must provide around
it. The ports and registers are in the interface document, and the floorplan and clocking
in the specification.

Placement in the chip
---------------------

The token and replay streams enter on the west edge from the mode-decision block, the
byte stream leaves on the east edge above the keep-out toward the bitstream packer, the
AXI4 port leaves on the north edge toward the NoC bridge, and the APB port, the scan
ports, both clocks and both resets are on the south edge. The south-east corner of the
block (18% of the width by 22% of the height) is kept free on every layer from M1 to M7
for the chip's process and thermal monitor. Nothing of the block, not even a supply
strap, lies in it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay outside the block
   * - ``tok_``, ``rpl_``
     - ``clk``
     - 380 ps
   * - ``byt_``
     - ``clk``
     - 430 ps
   * - ``axi_``
     - ``clk``
     - 520 ps
   * - ``apb_``
     - ``pclk``
     - 5.0 ns

Delays count from the mean clock arrival at the block's port registers. Every port is
registered inside the block, and every ``tready`` is timed with its interface.

Clocks and resets
-----------------

``clk`` (1.05 GHz) and ``pclk`` (100 MHz) are asynchronous to each other. In scan
shift both run at 100 MHz, with ``scan_en`` and ``test_mode`` high. ``rst_n`` and
``presetn`` are asynchronous active-low inputs, each at least 5 ``pclk`` cycles and 16
``clk`` cycles long. The NoC bridge's AXI port must be reset together with ``rst_n`` and
must drop its outstanding transfers before ``rst_n`` is released, because the block keeps
no state of a burst across a reset.

Power
-----

The block uses M1 to M7 only, and supplies are taken on M7 at points on a 40 um pitch,
VDD and VSS offset by half a pitch. The supply straps take at most a quarter of the tracks
on M6 and on M7. The static-drop limit of the specification (3% a rail) is for the block
alone, so the chip's own grid drop comes on top of it and the chip's share of the budget
must be set accordingly.

Test
----

Every flip-flop except those of the synchronizers is a scan flop, on 16 chains between
``scan_in`` and ``scan_out``. The ``pclk`` flops form a chain of their own. Clock gates
pass the clock while ``scan_en`` is high.

Hand-off views
--------------

``make`` builds the GDS, the LEF abstract, the Liberty timing views, the netlist, the
SPEF and the SDC of each mode under ``build/cdfa``. None of them is committed.
