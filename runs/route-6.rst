Route 6
=======

Layout l7 is the layout of release 1.4. It is the whole flow from synthesis to GDS,
``make final gds power_sources THREADS=4``, on the RTL of commit ``d6cc19d``: release
1.3's change, merged into ``rtl/`` at ``1e47b4e``, and the mends of the four port faults
(``767c204`` and ``d6cc19d``). Constraints, floorplan arguments, grid, scripts and
layout settings are those of layout l5e (release 1.2), and the die is again 428.112 um
by 344.520 um, since the plan fixes the cell area at RTL freeze. Each stage took under two minutes, about eight minutes from synthesis
to GDS.

A first layout, on the RTL of ``767c204``, was routed and then dropped, because the image
mend of that commit was reworked in ``d6cc19d``. It is listed for comparison. With the
netlist changed in only a few dozen cells, placement and everything after it moved, and
the figures with them.

Figures are the flow's own reports at the slow corner on extracted parasitics after
detailed routing and the route stage's repair rounds on extracted wires, the global
route's overflow after repair and after the incremental reroute of those rounds, and sign-off's
slack from a trial run, ``signoff run signoff/cdfa.toml -j 4 --only slack,routing,drc
--out build/so-trial2``, on l7.

.. list-table::
   :header-rows: 1

   * - Figure
     - l5e (release 1.2)
     - l7a (``767c204``)
     - l7 (``d6cc19d``)
   * - Setup / hold slack after routing, SS (ps)
     - not kept
     - +18.9 / +5.0, first extraction
     - +3.8 / +5.9 (+2.1 hold before one round of 273 hold buffers)
   * - Overflow after repair, route stage (tracks)
     - 1,402
     - 955
     - 1,542 on 1,523 edges, all with free tracks
   * - Overflow after the repair round's incremental reroute
     - not kept
     - not kept
     - 1,695 on 1,607 edges
   * - Detailed-routing violations
     - 0
     - 0
     - 0
   * - Design area
     - 89,072 um2
     - 88,975 um2
     - 89,170 um2, 62%
   * - Sign-off setup, func SS / TT / FF (ps)
     - +29.9 / +131.0 / +182.4
     - not run
     - +7.2 / +118.4 / +169.8
   * - Sign-off hold, func FF / TT / SS (ps)
     - +6.5 / not kept / +20.7
     - not run
     - +2.7 / +10.5 / +20.7

The worst setup paths at SS are still the AXI ready inputs, ``axi_wready`` into the
write skid buffer (``u_axi_manager.u_write_skid.out_data[234]``, +7.2 ps) and
``axi_arready`` into ``axi_arvalid`` and the read burst count (+7.3 ps), under the
port budget of 380 ps. The worst hold path at FF is inside the token intake,
``u_token_in.capture_beat[38]`` to ``head[38]`` (+2.7 ps). Both margins are smaller than
l5e's. The cause was not traced beyond placement having moved, and no change to the
flow was tried, since both pass sign-off.

``scripts/congestion_by_pin_edge.py`` on the last congestion report (the repair round's,
1,695 tracks) puts 1,332 tracks (78.6%) within 3 um of a macro pin edge,
1,317 of them horizontal, where l5e's first route had 95.7% there::

    Horizontal further         211
    Horizontal within 3 um    1317
    Vertical   further         152
    Vertical   within 3 um      15
    total 1695 tracks, 1332 (78.6%) within 3 um of a pin edge of 48 macros

The project's own checks on l7 passed: floorplan, Vt mix (SLVT 6.7% of the synthesized
cells, 13.9% of the routed ones), grid share, GDS layers, scan chains (24,203 scan flops
on 16 chains, the longest 1,558, the ``pclk`` chain 847), port clocks (no miss, largest
spread 15.8 ps on the AXI port against 47.6), the scan-shift simulation, and both
equivalence proofs of the final netlist against the RTL (``EQUIVALENT``, modes reset and
strict), in ``make -k check check-vt check-grid check-gds check-chains check-clocks
scan_sim equiv-final THREADS=4``. The trial's DRC group did not end before this record
was written; the record run of sign-off 7 ran it in full.

The hand-off views of l7 (``make views``, built at three threads) time the block with
the layout tool's own extraction, which reads the ``axi_wready`` input 7.3 ps worse
than sign-off: -0.1 ps at SS on the netlist with the views' SPEF, +0.04 ps on the
Liberty model. The views' model check fails. The Liberty model differs from the
netlist by more than its 5 ps bound at three inputs, ``scan_in[13]`` by up to 8.1 ps,
``scan_in[4]`` by 5.8 ps and ``axi_rdata[3]`` by 5.9 ps, each with over 100 ps of setup
slack, so ``make views`` ends with an error. ``make model-probe`` passes for those inputs
too. The cause of the difference was not traced, and no layout change was tried for
either.

After sign-off 7 the port-buffer stage also buffers ``byt_tlast``, which a gate drove
(run record Sign-off 7). The routed database before that stage is the one above, and
the figures above were taken before the change.
