Integration notes
=================

Narcissus-CDFA is delivered as one hardened block, ``cdfa``, for each of the
transcoder's eight encoder pipelines. It uses metal up to M7 only, takes its supplies
at M7 feed points, and is timed in two modes: func at 1.05 GHz and shift for scan. The
ports and registers are specified in the interface document, and the floorplan,
clocking and resets in the specification.

These notes describe release 1.3, which is release 1.2 with one functional ECO: a
``LOAD`` that finds an earlier command waiting on the core's side of the load crossing
completes with ``apb_pslverr`` instead of holding the bus (Register interface). The ECO
added 13 gates and one register to release 1.2's routed database and moved no cell, so
the outline, pins, grid and clock tree are those of release 1.2, and every figure below
holds for both releases unless it names one (run records ECO 1 and Release 4). Release
1.2 is layout l5e, layout l5 of run record Route 4 with the ECO stage that buffers the
output ports (run record Views model), signed off by sign-off 6 and by the release runs
of releases 1.1 and 1.2 (run records Release 2 and Release 3).

Outline and keep-out
--------------------

The die is 428.112 um x 344.520 um (147,493 um2), with the core 2.16 um inside it on
every side. Coordinates below are in microns from the lower left corner of the die.

The south-east corner from (349.650, 0) to (428.112, 77.220) is kept free on every
layer from M1 to M7 for the chip's process and thermal monitor. That is 18% of the
core width by 22% of its height, taken to the die edge. No cell, wire, supply strap or
pin of the block lies in it, and the LEF abstract's obstructions leave it open on every
layer.

Pins
----

Horizontal pins on the west and east edges alternate between M4 and M6, and vertical
pins on the north and south edges between M5 and M7. The pins of an edge are spread
evenly over its span, in the order of the table and by name within a group, bit 0
first. The positions are those of the routed DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span along the edge
   * - West
     - ``tok_tdata``, ``tok_tkeep``, ``tok_tlast``, ``tok_tready``, ``tok_tuser``,
       ``tok_tvalid``
     - M4, M6
     - 76
     - y = 4.620 to 83.536
   * - West
     - ``rpl_tdata``, ``rpl_tkeep``, ``rpl_tlast``, ``rpl_tready``, ``rpl_tvalid``
     - M4, M6
     - 75
     - y = 84.492 to 162.252
   * - East
     - ``byt_tdata``, ``byt_tdest``, ``byt_tkeep``, ``byt_tlast``, ``byt_tready``,
       ``byt_tuser``, ``byt_tvalid``
     - M4, M6
     - 84
     - y = 82.572 to 336.784
   * - North
     - ``axi_ar*`` (47), ``axi_aw*`` (47), ``axi_b*`` (4), ``axi_r*`` (261),
       ``axi_w*`` (291)
     - M5, M7
     - 650
     - x = 108.300 to 319.696
   * - South
     - ``apb_*``, with ``clk`` (x = 212.752) and ``rst_n`` (x = 215.436) among them at
       the middle of the die
     - M5, M7
     - 88
     - x = 7.500 to 245.584
   * - South
     - ``presetn``, ``pclk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - M5, M7
     - 36
     - x = 248.460 to 344.272

The pitch is about 1.05 um on the west edge, 3.06 um on the east, 0.33 um on the
north and 2.74 um on the south. The west pins face the south band and the first macro
tier, the east pins stand above the keep-out, and the north pins stand over the
candidate stores C0 to C3.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. The arrival figures are the mean
clock arrival at the port registers, from the clock pin, in sign-off 4.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
     - Arrival at port registers, SS / TT / FF
     - Port-register spread from the mean, SS
   * - ``clk``
     - 0.952 ns
     - 10 ns
     - 30 ps, 10 ps
     - 443.6 / 339.5 / 282.0 ps
     - 26.1 ps (limit 47.6 ps)
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps, 10 ps
     - 171.3 / 128.1 / 103.4 ps
     - 8.7 ps

Cell and net delays carry a derate of 5% early and late, and the macros' arcs 10%. The
largest clock-pin slew at the typical corner is 31.3 ps (limit 60 ps).

Port budgets
------------

Every port is registered inside the block. The budget is the delay outside the block,
for inputs and outputs alike, counted from the mean clock arrival at the block's port
registers. The minimum delay is 0 on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_L``, and every output drives 4 fF. The SDC of each mode is in
``constraints/``, and the sign-off command holds it to the ``[[timing.port]]`` entries
of ``signoff/cdfa.toml`` and its limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode func
     - Mode shift
   * - ``tok_*``, ``rpl_*``
     - ``clk``
     - 0.380 ns
     - 5 ns
   * - ``byt_*``
     - ``clk``
     - 0.430 ns
     - 5 ns
   * - ``axi_*``
     - ``clk``
     - 0.520 ns
     - 5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 0.476 ns
     - 5 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - at most one ``clk`` period to the reset synchronizers, no hold check
     - the same, with the 10 ns period
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

Margins at the ports of the closing layout (worst of every port, positive is met). The
output figures are sign-off 6's. The input figures come from the port timing of the
block under the mode's SDC with extracted parasitics that ``make views`` runs on the
same database, because sign-off reports the input paths only where they are the worst of
the block.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Worst path
   * - Input setup
     - +36.1 ps
     - +135.6 ps
     - +188.2 ps
     - ``axi_wready`` into the AXI write skid buffer
   * - Output setup
     - +132.0 ps
     - +207.4 ps
     - +244.1 ps
     - ``scan_out[14]`` at SS, ``scan_out[11]`` at TT and FF
   * - Input hold
     - +36.5 ps
     - +22.6 ps
     - +13.3 ps
     - ``apb_pwdata[23]`` at SS and TT, ``apb_psel`` at FF
   * - Output hold
     - +85.1 ps
     - +56.3 ps
     - +39.6 ps
     - ``apb_pslverr``

Every input port therefore has at least 13.3 ps of hold margin beyond the 10 ps
uncertainty at the fast corner (the scan inputs at least 15.7 ps), and the block's own
worst hold is +6.5 ps (sign-off 6). The input rows are read from the port tables that
``make views`` wrote in sign-off 6. An earlier version of this table gave input figures
that the same tables on layout l5 do not contain, and was corrected.
A flat timing of the chip can read hold inside a block a few picoseconds worse than the
block alone, so the chip should keep its own margin at these ports.

Register interface
------------------

Every register access completes within a fixed number of ``pclk`` cycles, at most seven
wait states, so the block never holds a shared APB segment for longer (interface
document, Registers). A ``LOAD`` write that finds an earlier command still waiting on
the core's side of the crossing completes after five wait states with ``apb_pslverr``
and is dropped, and sets no error or interrupt bit. Software then waits until
``STATUS`` bit 5 (load held) reads 0, or for the earlier load's load done interrupt,
and writes the command again. A load into the primary or refresh target of the frame
that encodes is held until that encode and its save end, so the driver must keep
feeding the replay stream while it waits to retry. A retry that is made to wait for a
decision or for the end of the encode deadlocks the block, though not the bus.

This is the behaviour of release 1.3. In release 1.2 such a write waited with
``apb_pready`` low until the earlier load started, up to the end of an encode, so
software had to avoid a second ``LOAD`` while ``STATUS`` showed a load held.

Resets
------

``rst_n`` resets the core and ``presetn`` the register interface. Both are
asynchronous, active low and sampled by two-flop synchronizers, so the clocks must run
during a reset and a pulse shorter than two cycles of its clock can be missed. Each
reset is also synchronized into the other domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In mode func
     - In mode shift
   * - ``rst_n``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer
     - 50 ns
     - 160 ns
   * - ``presetn``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer
     - 50 ns
     - 160 ns

No port accepts a transfer while the logic behind it is in reset. During and after a
core reset ``tok_tready`` and ``rpl_tready`` stay low until both histogram sets are
cleared (256 ``clk`` cycles after the reset ends) and the configuration image has
arrived, and the AXI port drives no request. A ``LOAD`` write during a core reset
completes with ``apb_pslverr``. The full effect of each reset is given in the interface
document.

The NoC bridge's AXI port must be reset with ``rst_n``, and it must drop every
outstanding transfer before ``rst_n`` is released, because the block's AXI manager
keeps no state of a burst across a reset.

Power
-----

The supplies are taken at M7 points on a 40 um pitch, 95 for VDD and 114 for VSS on a
lattice offset by half a pitch. Their coordinates are in ``signoff/cdfa.power.toml``,
each on an M7 strap of its net. The grid uses M1 to M7 only, and its straps take 13.3%
of the M6 tracks and 15.1% of the M7 tracks.

The block draws 349.8 mW on the bench's workload at the typical corner (sign-off 6),
about 499 mA a rail at 0.7 V. This is an estimate, because 310.3 mW of it is the
macros' power as the specification sets it. Its static drop is 2.62% on VDD and 2.56%
on VSS (estimates), which leaves the chip 2.7 mV and 3.1 mV of the 3% a rail for its
own distribution down to the feed points. The grid by layer, the feed points and the
drop are given in the power-grid note (Power grid and static drop).

Scan and test
-------------

Every flip-flop except the 20 synchronizer flops is a scan flop, 24,219 in all in
release 1.3 and 24,218 in release 1.2, on 16 chains from ``scan_in[k]`` to
``scan_out[k]``. No chain mixes clocks, so there are no lockup latches. The register
that release 1.3 adds (``u_apb_regs.load_reject_c``) is clocked by ``clk``, so it sits
on chain 3 behind ``u_apb_regs.load_ack_c``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain, release 1.3
     - Release 1.2
   * - 0 to 2, 4 to 14
     - ``clk``
     - 1,557
     - 1,557
   * - 3
     - ``clk``
     - 1,558
     - 1,557
   * - 15
     - ``pclk``
     - 863
     - 863

To shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at 100 MHz,
so a load of the longest chain takes 1,558 cycles (15.58 us). Every clock gate has
``scan_en`` as its test enable, so every gated register shifts. In mode func both pins
are held low. ``test_mode`` is not read by the logic. It is constrained in each mode
and kept for the chip's test controller.

The scan stage writes the chain list, in order from ``scan_in`` to ``scan_out``, to
``build/cdfa/scan/chains.txt``. ``make -f checks.mk check-chains`` traces every chain
through the final netlist and holds it to that list (one clock a chain, every scan
flop once, no synchronizer flop, no chain more than 10% over the even share, 1,514
flops in release 1.3). It passed on the final netlists of both releases (run record
ECO 1). ``make scan_sim``
shifts a pattern through every chain of that netlist in simulation, and
``make scan_sim_cut`` must fail on a chain cut in the middle.

Hand-off views
--------------

The views of release 1.3 are built from the ECO's routed database by ``make eco-views``,
under ``build/cdfa-eco/views``, and only they belong to release 1.3. ``make views``
builds those of release 1.2 under ``build/cdfa/views`` from the frozen design's final
database. Both sets have the same files. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The merged layout, cells and macros included, checked for no shape above M7
   * - Netlist
     - The final netlist without taps, fill and decaps, and a second one with these
       physical cells and the ``VDD`` and ``VSS`` ports
   * - LEF
     - The abstract: outline, pins, supply pins and obstructions on M1 to M7
   * - Liberty
     - A timing model at each of SS, TT and FF, from the routed netlist and its
       extracted parasitics, with ``scan_en`` and ``test_mode`` left free so that the
       model also holds the shift paths
   * - SPEF
     - The extracted parasitics at each corner
   * - SDC
     - Each mode (func and shift) at each corner, with the port delays written as
       numbers, so that the file stands alone without the project's constraints

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
   * - SS
     - 0.63 V, 100 C
   * - TT
     - 0.70 V, 25 C
   * - FF
     - 0.77 V, 0 C

Sign-off times both modes at all three corners, and takes power, static drop and
clock slew at TT. One set of extraction rules serves every corner. The macros have a
typical Liberty view only, so every path through a macro is an estimate at SS and FF.
``make views`` also checks the views against each other and times the block's ports on
the netlist and on its model.

An SDC's port delays count from the clock ports and include the block's clock arrival
at its corner, which moves by about 170 ps from SS to FF, so each SDC must be used with
the Liberty and SPEF of the same corner. The models must be timed with the SDC's
derates applied, because their arcs carry none. The reset inputs ``rst_n`` and
``presetn`` must be timed on the netlist, because the model reads their bound, which
ignores clock latency, as up to 390 ps looser. The output delays of a hand-off SDC are
up to 29 ps tighter at SS and FF than sign-off's, because a number loses the clock
reconvergence credit that the reference register shares with the launching one, and the
inputs agree exactly.

Every data input has a buffer at its pin, and every output port whose value is also
used inside the block is driven by a buffer of its own, so that the port net carries
only that buffer and the port. The load outside therefore changes no internal path. On
the closing layout (l5e, which is l5 with the ECO stage, views built by ``make views``
at 8 threads) the model and the netlist agree within 4.4 ps at every data port and
corner, against the check's 5 ps. Before the output buffers were added, the model read
the ``rpl_tvalid`` input's setup 16.9 ps worse than the netlist at SS, because the
model writer loads the outputs harder than the SDC while it characterises the inputs,
and ``rpl_tvalid`` meets the net of ``rpl_tready`` in its first gate (run record Views model).

Seven-layer technology
----------------------

The layout uses a technology LEF derived at build time from the kit's nine-layer one.
``make tech`` runs

.. code-block:: text

   python3 scripts/derive_tech_lef.py $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       build/platform/asap7_tech_7m.lef
   python3 scripts/check_tech_lef.py build/platform/asap7_tech_7m.lef

The script removes the layers M8 and M9, the cuts V7, V8 and V9 that reach them, and
the Pad layer, which only V9 reaches. It then removes every via and via rule that names
one of these layers: ``VIA78``, ``VIA89``, ``VIA9Pad``, ``M8_M7``, ``M9_M8`` and
``Pad_M9``. Every other block is copied unchanged, so the layers up to M7 keep their
widths, spacing rules and RC values, the vias ``VIA12`` to ``VIA67`` stay, and so do
the rules up to ``M7_M6`` and the wide power rules up to ``M7_M6widePWR1p152``. The
kit's DRC and LVS decks therefore still apply. The check fails on any layer above M7,
any via or rule that refers to one, or routing layers other than M1 to M7.

``python3 tests/flow/test_tech_lef.py`` (also run by ``make test``) has four cases. The
kit's own LEF must fail the check with M8 and M9 named, and a derived LEF with
``VIA78`` put back must fail as well. The derived LEF must pass, and its M1, M4, M7 and
V6 layers must equal the kit's byte for byte, with ``M7_M6`` still present. All four
passed when this note was written.

Open and estimated items
------------------------

- The hand-off SDCs' output delays are up to 51 ps tighter at SS than the sign-off SDC's
  (``axi_awaddr``), because a number loses the clock reconvergence credit. They are safe
  to use, and the difference is the chip's to recover by timing the block flat.
- Global route leaves overflow against the adjusted capacity, on edges with free raw
  tracks, and detailed routing ends with no violation (run record Route 4).
- The power (349.8 mW) and the static drop rest on the 3.5 mW a macro that the
  specification sets as an estimate and on the macros' typical-only Liberty view.
- Paths through the macros are estimates at SS and FF, because the macros have a
  typical view only, derated by 10%.
- The DRC check ran the kit's deck on 301 of the die's 1,505 windows and judges no
  marker of the 14 rules that stock blocks also break. The kit has no antenna rules,
  so antennas are not checked. LVS traced the GDS's metal and vias to the cells' pins
  without device extraction, and takes the macros as their LEF pins.
- The RTL equivalence check of sign-off 6 rests 208 of 79,890 compare points on random
  cycles instead of a proof.
- The synthesized block has 111,656 cells at S = 8, well above the requirements'
  estimate (specification, Planned size).
