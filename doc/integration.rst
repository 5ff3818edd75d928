Integration notes
=================

Narcissus-CDFA is delivered as one hardened block, ``cdfa``, for each of the
transcoder's eight encoder pipelines. It uses metal up to M7 only, takes its supplies
at M7 feed points, and is timed in two modes: func at 1.05 GHz and shift for scan. The
ports and registers are specified in the interface document, and the floorplan,
clocking and resets in the specification.

These notes describe release 1.5, which is layout l8: the RTL as it stands in
``rtl/``, taken through the whole flow from synthesis to GDS by ``make final gds
power_sources`` at four threads, with the ECO stage that gives every output port used
inside the block a buffer of its own, and each input port whose wire runs more than
70 um into the block a buffer beside its pin. Layout l8 repeats layout l7 of release
1.4 up to the routed database, byte for byte, and differs from it only in the 18 input
buffers of the ECO stage. The outline is the one fixed at RTL freeze, and the pins and
the supply feed points stand where they stood in release 1.3. At the ports, releases
1.5 and 1.4 differ from release 1.3 in the four points that the interface document
lists. The figures below were measured on layout l8, except where a passage names
layout l7.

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

``clk`` and ``pclk`` are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
     - Late arrival at the reference register, SS / TT / FF
     - Port-register spread from the mean, SS
   * - ``clk``
     - 0.952 ns
     - 10 ns
     - 30 ps, 10 ps
     - 467.4 / 357.8 / 296.5 ps
     - 15.8 ps (limit 47.6 ps)
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps, 10 ps
     - 201.3 / 151.3 / 123.3 ps
     - 3.3 ps (limit 500 ps)

The reference register of a clock is the register near its mean arrival from which the
SDC of mode func counts the port delays. Its arrival from the clock port is read on the
final database with extracted parasitics at each corner, in the port tables that ``make
views`` writes. The early arrival of the ``clk`` reference is lower by 56.7, 44.9 and
36.9 ps at SS, TT and FF. The spread is the largest distance of a port register's
arrival from the mean over all registers of its clock (482.9 ps for ``clk`` and
225.1 ps for ``pclk``), read at SS on the database after the clock tree by ``make
check-clocks``. Its limit is 5% of the period or 30 ps, whichever is larger. The same
check gives a clock-pin slew of at most 38.1 ps at the port registers at SS.

Cell and net delays carry a derate of 5% early and late, and the macros' arcs 10%.
Sign-off holds the clock-pin slew of every register to 60 ps at the typical corner.
That figure was not measured on layouts l7 or l8 for these notes.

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

The margins below are the worst of every port in mode func (positive is met). They come
from the port tables that ``make views`` writes, in which the block is timed under the
mode's own SDC with the parasitics that the layout tool extracts from the final
database, the same extraction as the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Worst path
   * - Input setup
     - -0.1 ps
     - +115.0 ps
     - +171.1 ps
     - ``axi_wready`` into the AXI write skid buffer at SS and FF, ``axi_arready`` at TT
   * - Output setup
     - +89.1 ps
     - +165.5 ps
     - +187.1 ps
     - ``scan_out[7]`` at SS, ``axi_wdata[25]`` at TT and FF
   * - Input hold
     - +32.6 ps
     - +19.3 ps
     - +10.9 ps
     - ``apb_pwrite`` at SS, ``apb_pwdata[25]`` at TT and FF
   * - Output hold
     - +47.4 ps
     - +27.0 ps
     - +7.2 ps
     - ``byt_tdata[8]`` at SS and TT, ``byt_tdata[11]`` at FF

The input setup of ``axi_wready`` at SS misses by 0.1 ps in this timing of the filled
database, and it is the block's worst setup path there. The ECO stage's own report, on
the database before fill, gives +3.8 ps on the same path, and sign-off gives +7.2 ps.
Sign-off extracts and times the layout with OpenROAD, where the views use the layout
tool's extraction and timer, and the two differ in both steps on this path. With
sign-off's SPEF read into the layout tool's timer, the capture register's clock arrives
7.4 ps later than with the views' SPEF and the reference register's 10.6 ps later, and
the path reads -1.2 ps. Of the remaining 8.4 ps, 8.2 ps lie in the stage of the
``AO33x2`` gate that a buffer with 24 loads drives (65.8 ps in the layout tool's timer,
57.6 ps in sign-off's). A chip that times the block with the hand-off views therefore
finds that input 0.1 ps short of its 520 ps budget at SS.

Every input port has at least 10.9 ps of hold margin beyond the 10 ps uncertainty at
the fast corner, the scan inputs at least 22.8 ps, and the block's worst hold in this
timing is +5.9 ps at FF. A flat timing of the chip can read hold inside a block a few
picoseconds worse than the block alone, so the chip should keep its own margin at these
ports.

Register interface
------------------

Every register access completes within a fixed number of ``pclk`` cycles, at most seven
wait states while both clocks run, so the block never holds a shared APB segment for
longer (interface document, Registers). A ``LOAD`` written while an earlier command
still waits on the core's side of the load crossing completes with ``apb_pslverr``
after five wait states and is dropped. The driver retries it by the rule that the
interface document gives, which needs the replay stream to keep flowing while a load
into the target of the encoding frame waits.

``SET_BASE`` keeps bits 31:9 of a base address and reads bits 8:0 as zero, so the chip's
memory map must give each candidate set a 512-byte aligned base. Each set takes 24 KB
(768 rows of 32 bytes), and the block reads and writes it in INCR bursts of 16 beats of
32 bytes that then never cross a 4 KB boundary.

Resets
------

``rst_n`` resets the core and ``presetn`` the register interface. Both are
asynchronous, active low and sampled by two-flop synchronizers, so the clocks must run
during a reset. Each reset, alone or with the other, must last at least the minimum
length of the interface document (Resets), which is 50 ns in mode func and 160 ns in
mode shift.

The two resets can be asserted and released in any order. After both, the core takes
the APB copy of the configuration as its image, which is all zero after an APB reset,
and the streams' ``tready`` rise once the histogram clear has ended. The top-level bench
does not release ``presetn`` before ``rst_n`` (verification plan, Known gaps). During a
core reset the register interface keeps answering, with the last status copies and
``STATUS`` bit 6 set, so a driver can poll ``STATUS`` through it. The effect of each
reset at every port, and the reset that the NoC bridge's AXI port needs, are given in
the interface document (Resets).

Power
-----

The supplies are taken at M7 points on a 40 um pitch, 95 for VDD and 114 for VSS on a
lattice offset by half a pitch. Their coordinates are in ``signoff/cdfa.power.toml``,
each on an M7 strap of its net, and ``make power_sources`` writes the same points from
the final database. The grid uses M1 to M7 only, and its straps take 13.3% of the M6
tracks and 15.1% of the M7 tracks (``make check-grid
CHECK_DEF=build/cdfa/final/cdfa.def``). The grid by layer and the feed points are given
in the power-grid note.

Sign-off measures the block's power on the bench's workload and its static drop at
the typical corner. Both are estimates, because about 310 mW of the power is the
macros' as the specification sets it. Neither was measured on layout l7 for these
notes.

Scan and test
-------------

Every flip-flop except the 22 synchronizer flops is a scan flop, 24,203 in all, on 16
chains from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes clocks, so there are no
lockup latches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 6, 8 to 14
     - ``clk``
     - 1,557
   * - 7
     - ``clk``
     - 1,558
   * - 15
     - ``pclk``
     - 847

To shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at 100 MHz,
so a load of the longest chain takes 1,558 cycles (15.58 us). Every clock gate has
``scan_en`` as its test enable, so every gated register shifts. In mode func both pins
are held low. ``test_mode`` is not read by the logic. It is constrained in each mode
and kept for the chip's test controller.

The scan stage writes the chain list, in order from ``scan_in`` to ``scan_out``, to
``build/cdfa/scan/chains.txt``. ``make check-chains`` traces every chain through the
final netlist and holds it to that list (one clock a chain, every scan flop once, no
synchronizer flop, no chain more than 10% over the even share of 1,513 flops), and it
passes. ``make scan_sim`` shifts a pattern through every chain of that netlist in
simulation, which passes, and ``make scan_sim_cut`` must fail on a chain cut in the
middle.

Hand-off views
--------------

The views of release 1.5 are built by ``make views`` from the final database, under
``build/cdfa/views``. None of them is committed.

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
``make views`` also checks the views against each other, reads each hand-off SDC alone
on the netlist and SPEF of its corner (``make check-handoff-sdc`` does the same for one
named SDC), and times the block's ports on the netlist and on its model.

An SDC's port delays count from the clock ports and include the block's clock arrival
at its corner, which moves by about 170 ps from SS to FF, so each SDC must be used with
the Liberty and SPEF of the same corner. The models must be timed with the SDC's
derates applied, because their arcs carry none. The reset inputs ``rst_n`` and
``presetn`` must be timed on the netlist, because the model reads their bound, which
ignores clock latency, as up to 375 ps looser. The inputs of a hand-off SDC agree with
the mode's SDC exactly. Its outputs are up to 31.2 ps tighter at SS, 22.9 ps at TT and
21.6 ps at FF, because a number loses the clock reconvergence credit that the
reference register shares with the launching one, so the worst output hold under the
hand-off SDC is +2.8 ps at FF (``byt_tdata[11]``).

Every data input that the block uses drives one cell, a buffer, a hold buffer or, for
``axi_rvalid``, an inverter, and every output port whose value is also used inside the
block is driven by a buffer of its own, so that the port net carries only that cell and
the port. The load outside therefore changes no internal path. A Liberty model gives an
input one pin capacitance, and a timer at the chip drives that capacitance as if it sat
at the pin, where the netlist's wire spreads it along its length. On layout l7, where
timing repair had taken away the pin buffers of some inputs, ``scan_in[13]`` drove
150 um of wire (17.2 fF), and the model read its setup 8.1 ps tighter and its hold
7.3 ps looser than the netlist under the SDC's ``BUFx4_ASAP7_75t_L`` driver; 12 checks
at ``scan_in[13]``, ``scan_in[4]`` and ``axi_rdata[3]`` were over the model check's 5 ps.
The ECO stage of layout l8 therefore puts a buffer two microns inside the pin of each
input whose wire runs over 70 um (18 ports), so that no input port carries more than
67 um of wire. On layout l8 the model and the netlist agree within 1.7 ps at every port
and corner (largest at ``scan_out[15]`` and ``rpl_tdata[25]``), and ``make views``
passes its model check (run record Route 7).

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
pass.

Open and estimated items
------------------------

- The input setup of ``axi_wready`` at SS is -0.1 ps in the port timing of ``make
  views`` (Port budgets).
- The hand-off SDCs' output delays are up to 31.2 ps tighter at SS than the mode's SDC.
  They are safe to use, and the difference is the chip's to recover by timing the block
  flat.
- The route stage's last global route, after repair, leaves 1,695 tracks of overflow
  against the adjusted capacity on 1,607 gcell edges, all with free raw tracks, and
  detailed routing ends with no violation.
- The power and the static drop rest on the 3.5 mW a macro that the specification sets
  as an estimate and on the macros' typical-only Liberty view.
- Paths through the macros are estimates at SS and FF, because the macros have a
  typical view only, derated by 10%.
- The kit has no antenna rules, so antennas are not checked. The DRC check runs the
  kit's deck on part of the die's windows, and LVS traces the GDS's metal and vias to
  the cells' pins without device extraction and takes the macros as their LEF pins.
- The synthesized block has 111,937 cells at S = 8, well above the requirements'
  estimate (specification, Planned size).
