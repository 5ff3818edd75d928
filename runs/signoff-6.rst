Sign-off 6
==========

The whole run that recorded the figures of layout l5e, which is l5 with the ECO stage
that gives each output port feeding logic inside a buffer of its own (run record Views
model). ``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"`` ran from a clean
checkout of commit ``b9bc6d6`` with ``build/`` empty, on 2026-12-24 from 02:06 UTC. It
built the design from the committed files, ran ``signoff run signoff/cdfa.toml -j 6
--record`` in modes func and shift at SS, TT and FF (verdict at about 03:30), and then
the project's own checks on the same layout. The command's own output is
``runs/signoff-6.log``.

The verdict was ``SIGNOFF PASS``: 28 checks passed and six were not applicable
(frozen, antenna, rebuilt, levels, faults, and record, which this run wrote). The bench
of this commit had the eleven runs before run record Mutants 3.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1545 s
   PASS  slack        36 of 36 items passed, 1710 s
   PASS  ir           2 of 2 items passed, 2121 s
   PASS  routing      6 of 6 items passed, 2971 s
   PASS  mutants      2 of 2 items passed, 3759 s
   PASS  drc          3 of 3 items passed, 4050 s
   PASS  sdc          21 of 21 items passed, 4496 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against sign-off 5 (layout l5), only the cell area and the wire length moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (l5)
     - Sign-off 6 (l5e)
   * - Setup slack, worst (func SS)
     - +29.9 ps
     - +29.9 ps, the same lane-cache path
   * - Hold slack, worst (FF)
     - +6.5 ps
     - +6.5 ps, the same path
   * - Output hold at FF, ``apb_pslverr``
     - +39.6 ps
     - +39.6 ps
   * - ``clk`` port-register skew from the mean (SS)
     - 33.1 ps
     - 33.1 ps
   * - Cell area, placed cells
     - 21,126.8 um2, 138,373
     - 21,135.3 um2, 138,456
   * - Wire length (as recorded)
     - 2.4464e6 um
     - 2.4467e6 um
   * - Static drop, VDD and VSS
     - 2.62%, 2.56%
     - 2.62%, 2.56%
   * - Power, workload at TT
     - 349.8 mW
     - 349.8 mW (310.4 mW of it the macros, an estimate)
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0

The worst setup path at TT and FF ends at ``axi_wready``'s skid register (+131.0 ps
and +182.4 ps). The ECO's 83 buffers therefore sit off every path that sets a worst
slack. The judged files, by the first 16 hex digits of their SHA-256:
``build/cdfa/final/cdfa.def`` ``1f24d903c50a6bc4``, ``build/cdfa/final/cdfa.gds``
``ef05cb8d1dbb1121``, ``build/cdfa/synth/cdfa.v`` ``218444a132f1b264`` (the same
synthesis as sign-off 5).

The project's own checks after the verdict all passed, and ``make signoff`` ended with
exit status 0 at 03:40 UTC, where sign-off 5 and the release run of release 1.0 had
ended with 2 on the views check. They were floorplan, Vt mix (7.8% SLVT synthesized,
11.5% placed), grid share, GDS layers, scan chains (24,218 flops on 16 chains), port
clocks, four-state reset (``XCHECK PASS``), equivalence (both ``EQUIVALENT``), the scan
shift of all 16 chains, and the hand-off views. Each of the six hand-off SDCs read alone, and the views check passed, with the model within 4.4 ps of the
netlist at every data port and corner:

.. code-block:: text

   corner      setup (netlist, model)   hold (netlist, model)   setup difference     hold difference
   slow        36.1     36.2            36.5     35.3           -4.4 rpl_tlast       +3.8 rpl_tlast
   typical    135.6    135.7            22.6     21.4           -4.3 rpl_tlast       +3.8 rpl_tlast
   fast       188.2    188.3            13.3     12.3           -3.9 rpl_tlast       +3.4 rpl_tlast

Not judged, as in sign-off 5: antenna (the kit has no antenna rules), levels (flat),
frozen, rebuilt and faults (nothing listed). The DRC deck ran on 301 of the die's 1,505
windows, LVS traced metal and vias to the cells' pins without device extraction, 208 of
24,238 registers' next states in the RTL equivalence rest on 64 random runs of 20,000
cycles, and paths through the macros, the power and the drop are estimates, since the
macros have a typical view only and 3.5 mW each.
