ECO 1
=====

The functional ECO of release 1.3 on the routed database of release 1.2 (layout l5e).
In release 1.2 a ``LOAD`` written while an earlier command waited on the core's side of
the load crossing kept ``apb_pready`` low until that command's load started, up to the
end of an encode. In release 1.3 such a write completes after five wait states with
``apb_pslverr`` and is dropped, and ``STATUS`` bit 5 shows every waiting command
(interface document, Registers). The RTL and bench changes are the patch
``eco/cdfa.patch``, which make applies to a copy of the frozen sources under
``build/cdfa-eco/src``. The frozen RTL, bench, constraints and scripts are unchanged,
and ``make`` still builds release 1.2's routed DEF byte for byte (SHA-256
``1f24d903c50a6bc4...``, as in sign-off 6 and release 3).

Change and cones
----------------

The register block answers every load request that reaches the core, taking it when
``load_valid`` is empty and rejecting it otherwise, and keeps the answer in a new
register, ``u_apb_regs.load_reject_c``, which ``apb_pslverr`` reads while the
synchronized acknowledge is high. The context store sets load held from every command
in ``load_valid`` that is not being taken. The new register is clocked by ``clk``,
because the core decides the answer, so it went on ``clk`` chain 3 behind
``u_apb_regs.load_ack_c`` and not on the ``pclk`` chain. A chain never mixes clocks in
this design, which has no lockup latches. Chain 3 grew from 1,557 to 1,558 flops.

``make eco-patch`` synthesizes the patched copy with the frozen synthesis script and
constraints, and ``scripts/eco_cones.py`` compares it with the routed netlist by
random simulation (32,768 patterns, registers and ports cut, ``scan_en`` and
``test_mode`` at 0). An endpoint changes where its value differs, or where a new
register reaches it through logic. A net of the new cones is taken from the routed
netlist where a routed net has the same values and its cone reads the same registers
and ports, and is otherwise copied with its gate. Four endpoints changed:

.. list-table::
   :header-rows: 1

   * - Register
     - Cone brought in
     - Replaced
   * - ``u_apb_regs.load_ack_c``
     - NOR2 (``eco_cell_1``)
     - ``_133623_`` INVx1
   * - ``u_apb_regs.load_reject_c`` (new)
     - SDFHx1 and AO32, OR2 (two), INV (two), from ``eco_cell_2`` to ``eco_cell_6``
     - none
   * - ``u_context_store.load_held``
     - AND3 (``eco_cell_7``)
     - ``_153390_`` AND3x1
   * - ``u_apb_regs.apb_pslverr``
     - AND4, AO21, OR4, INV, AND2, AND3, from ``eco_cell_8`` to ``eco_cell_13``
     - ``_152791_`` OA211x2, ``_177458_`` AND3x1

In all 13 gates and one register were added, 4 gates removed and 4 pins reconnected,
and every register keeps its name. The first pass took a routed net for the core reset
into the load held cone whose values matched under random simulation, but which is the
AND of that reset and a net that is near constant inside its own cone. The proof of the
ECO netlist against its synthesis then ended with no answer on
``u_context_store.load_held``. Since the script also compares the registers and ports
in each cone, it refuses that net and seven others (``patch.log``), the cone of
``apb_pslverr`` gained one AND3, and both proofs end ``EQUIVALENT``.

The layout stage (``flow/eco_function.tcl``, ``make eco-layout``) reads the routed
database of release 1.2, applies the edits, places each new cell at the centre of the
placed cells it connects to after taking out the fill within 6 um, legalizes with every
other cell locked, routes the 46 changed nets with an incremental global route and a
detailed route, and puts the fill back. The picture shows the new cells (yellow) among
the register block's cells, with ``eco_cell_7`` alone near the context store's load
logic at the top right.

.. image:: ../doc/images/eco_cells.png
   :width: 600

Frozen check and goals
----------------------

The ECO configuration (``signoff/cdfa_eco.toml``) includes the same locked limits and
freezes ports, pins, pin order, outline and placement against release 1.2's routed DEF,
with the four removed gates listed under ``except``. Its goals are derived from the
patch before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - Measured
   * - Cells added
     - at most 14
     - 13 gates of the cones and the new register
     - 14
   * - Cells removed
     - at most 4
     - the gates whose only loads were the replaced inputs
     - 4
   * - Cells moved
     - 0
     - every cell of release 1.2 is locked during legalization
     - 0
   * - Nets rerouted
     - at most 46
     - 14 new nets, 24 nets that the edits reconnect (the clock leaf and ``scan_en``
       net of the new register among them), 4 nets of the removed gates, and the 4
       neighbours (``_064918_``, ``_096053_``, ``net17785``, ``net2940``) that the
       detailed router moved to clear the 8 violations of its first pass
     - 46

The layout stage took 3,364 fill and decap cells out and placed 3,371 back, which the
check does not count. Cells resized: 0. The router's last pass left one marker among
cells that it does not count (``Lef58EolKeepOut`` on M2, ``DRT-9916``); the sign-off
command's routing and DRC checks passed on the same database.

Before and after
----------------

Release 1.2's figures are those of release 3. The ECO's are from the ECO
configuration's first whole run, ``make signoff-eco SIGNOFF_ARGS="-j 6"
ECO_RECORD=--record`` on the build of a clean checkout of commit ``85d9acc``, from 17:33
to 19:13 UTC on 2026-12-24 (the command's output is ``runs/eco-1.log``). It ended in
``SIGNOFF PASS``: 29 checks passed, five were not applicable (antenna, rebuilt,
levels, faults, and record, which this run wrote to ``runs/signoff.csv``). The command
refuses ``--record`` at a release, so this run is apart from the release run of release
1.3 (run record Release 4), which compares with it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 1903 s
   PASS  bench        16 of 16 items passed, 2031 s
   PASS  slack        36 of 36 items passed, 2804 s
   PASS  routing      6 of 6 items passed, 4566 s
   PASS  mutants      2 of 2 items passed, 5494 s
   PASS  drc          3 of 3 items passed, 5506 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO (release 1.3)
   * - Setup slack, func SS, TT, FF
     - +29.9, +131.0, +182.4 ps
     - +29.9, +129.5, +182.4 ps
   * - Hold slack, FF, TT, SS
     - +6.5, +10.9, +20.7 ps
     - +6.5, +10.9, +20.7 ps
   * - ``load_reject_c`` to ``apb_pslverr`` (crossing, 952 ps bound)
     - none
     - +742.5 ps at SS
   * - Static drop, VDD
     - 2.62%
     - 2.62%
   * - Power, workload at TT
     - 349.8 mW
     - 349.8 mW
   * - Placed cells, cell area
     - 138,456; 21,135.3 um2
     - 138,466; 21,136.4 um2
   * - Router violations
     - 0
     - 0
   * - Scan flops, longest chain
     - 24,218; 1,557
     - 24,219; 1,558
   * - Bench runs, coverage of lines and branches
     - 12 of 12; 98.9%, 98.3%
     - 12 of 12; 98.9%, 98.3% (patched RTL and bench)
   * - Mutants, all and control
     - 30 of 30, 18 of 20 (survivors 94 and 109)
     - 30 of 30, 18 of 20 (the same survivors)
   * - Synthesized cells
     - 111,656
     - 112,192 (the patched copy's synthesis, which only the cones were taken from)

The worst setup path at TT, from the ``axi_wready`` input into the write skid buffer,
lost 1.5 ps. Its registers are not on the clock leaf that the new register joined, and
its cells and nets are not among the changed ones. The cause was not traced. The layout
stage's own timing gave setup met and hold +6.6 ps.

Global route overflow
---------------------

The incremental global route of a saved database routes the edited nets only and
reports no overflow (``GRT-1279``), so ``make eco-overflow`` routes both databases in
whole with the route stage's settings: 1,585 tracks over the adjusted capacity on
release 1.2's database and 1,680 on the ECO's, every edge with free raw tracks. The
difference is the router's own, since ten more nets change the order of its rip-up
passes. In both routes no overflow marker lies within 10 um of an ECO cell, and the
ECO's nets take part in markers of 8 tracks on the start and 11 on the ECO, all of them
at the macros' pin edges, where the routes of release 1.2 overflow too. The figure of release 1.2 (1,402 tracks after
repair, ``own:global_route:overflow``) was measured on the route stage's global routes,
which a saved database does not hold, so it stands as it is. Whether the incremental
route alone adds overflow was not measured.

Checks
------

- Equivalence: the patched synthesis against the patched RTL ``EQUIVALENT`` (54 s),
  and the ECO netlist against that synthesis, register by register, ``EQUIVALENT``
  (8 s).
- The project's own checks on the ECO database: Vt mix (9.5% SLVT synthesized, 18.0% of
  the routed cells, which include the clock tree and repair cells), grid share, GDS
  layers, scan chains (24,219 flops on 16 chains, longest 1,558), port clocks (misses 0)
  and the scan shift of all 16 chains, all passed.
- The release 1.3 bench on the patched copy: the unit testbenches (register cases a to
  e and context store case f with 0 failed), the twelve top-level runs in the four-state
  simulator and the reset check. ``make eco-bench-on-1.2`` runs the same bench's
  ``refresh`` run on release 1.2's RTL, where it fails as it should::

      1843217 BENCH ERROR apb: LOAD write of set 2 has reached wait state 6, beyond the limit of 5
     12153217 BENCH ERROR apb: LOAD write of set 0 has reached wait state 6, beyond the limit of 5
    412000000 BENCH ERROR: watchdog expired (40 bytes of 53 and 39 of 52, 1 frames checked, token beat 300, replay beat 236)
    BENCH FAIL

Not run or not judged: the incremental route's own overflow (above), and the cause of
the 1.5 ps at TT. The cone selection rests on random simulation and on the equivalence
proof that follows it. Release 1.2's netlist keeps cells that serve nothing, such as
the clock buffer ``clk_gtap_c0_2``, which drives an unused net, and repair inverters
without loads. The ECO leaves them as they are.
