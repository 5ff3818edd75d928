Sign-off 9
==========

The whole run that recorded the figures of layout l8, the layout of release 1.5 (run
record Route 7). It ran in a clean checkout of commit ``e80291f`` with ``build/`` a link
to an empty folder: ``make signoff THREADS=4 SIGNOFF_ARGS="-j 12" RECORD=--record``, on
2026-12-25 from 22:32 UTC. The make call rebuilt the layout from synthesis, with the
same final DEF as the working build (SHA-256 ``8110671282b60b9e...``) and the route
stage's DEF of layout l7, then ran ``signoff run signoff/cdfa.toml -j 12 --record`` and
the project's own checks on the same layout. The sign-off command's own output is
``runs/signoff-9.log``. The commits after ``e80291f`` change a comment of the
port-buffer stage, the register unit testbench and documents, none of which the layout
or the top-level bench reads.

The verdict was ``SIGNOFF PASS``: 28 checks passed and six were not applicable (frozen,
antenna, rebuilt, levels, faults, and record, which this run wrote). The sign-off
command took 1 hour 32 minutes, most of it in the timing audit of the exceptions,
constraints, clocks and SDC groups and in the routing group.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 574 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  gatesim      24 of 24 items passed, 1770 s
   PASS  electrical   13 of 13 items passed, 1910 s
   PASS  slack        36 of 36 items passed, 1926 s
   PASS  mutants      2 of 2 items passed, 2421 s
   PASS  drc          3 of 3 items passed, 2439 s
   PASS  ir           2 of 2 items passed, 2582 s
   PASS  sdc          21 of 21 items passed, 5055 s
   PASS  routing      6 of 6 items passed, 5541 s
   SIGNOFF PASS cdfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 8 (l7, release 1.4)
     - Sign-off 9 (l8, release 1.5)
   * - Setup slack, func SS / TT / FF
     - +7.2 / +118.4 / +169.8 ps
     - +7.18 / +118.4 / +169.7 ps
   * - Hold slack, func FF / TT / SS
     - +2.7 / +10.5 / +20.7 ps
     - +2.72 / +10.5 / +20.7 ps
   * - Worst ``pclk`` path (shift SS)
     - +4.42 ns
     - +4.42 ns
   * - Port skew at the ``clk`` port registers, SS
     - not kept
     - 27.2 ps (limit 47.6 ps)
   * - Clock-pin slew, TT
     - not kept
     - 28.9 ps (limit 60 ps)
   * - Static drop, VDD / VSS
     - 2.63% / 2.56%
     - 2.63% / 2.56%
   * - Power, workload at TT
     - 349.6 mW
     - 349.6 mW
   * - Synthesized cells, cell area
     - 111,889, 21,233.7 um2
     - 111,889, 21,235.6 um2
   * - Wire length
     - 2.574 m
     - 2.574 m
   * - Mutants, all and control
     - 30 of 30, 18 of 20 (survivors 94 and 109)
     - 30 of 30, 18 of 20 (survivors 94 and 109)

The worst setup path is still the ``axi_wready`` input into the write skid buffer, and
the worst hold path is inside the token intake. The 18 input buffers moved no figure by
more than 0.1 ps. The drop's worst points are ``u_store_c0`` macro 3 (VDD) and
``u_store_l1`` macro 0 (VSS). The DRC deck ran on 301 of the die's 1,505 windows, and
185,478 markers in 14 rules that stock blocks also break were not judged. The
crossings' bounded paths were not read for this record.

The project's own checks on the same layout, run by the same make call after the
verdict, all passed: the hand-off views and their checks (every SDC read alone, the
model within 1.7 ps of the netlist at every port and corner), floorplan, Vt mix (6.7%
and 13.9% SLVT), grid share, GDS layers, scan chains, port clocks (no miss, largest
spread 15.8 ps on the AXI port against 47.6), the reset check (``XCHECK PASS``), the
four-state bench (12 of 12), both equivalence proofs of the final netlist
(``EQUIVALENT``, modes reset and strict) and the scan-shift simulation of all 16 chains.
``make signoff`` ended with exit status 0 at 00:30 UTC on 2026-12-26, 1 hour 58 minutes
after it started, where sign-off 8 and release 5 on layout l7 had ended with status 2
on the views check.

The release run that followed compared its figures with this record, 26 of 26 (run
record Release 6).
