Sign-off 8
==========

The whole run that recorded the figures of layout l7, the layout of release 1.4, with
the port-buffer stage's buffer at ``byt_tlast`` (run records Route 6 and Sign-off 7).
``make final gds power_sources THREADS=4`` rebuilt the stage and everything after it
from the routed database on the sources of commit ``35c982d`` (routed DEF SHA-256
``06bcf6609a3eade3...``, the same bytes as a first build in another folder), and
``make signoff-run RECORD=--record SIGNOFF_ARGS="-j 12"`` ran
``signoff run signoff/cdfa.toml -j 12 --record`` on 2026-12-25 from 15:18 UTC. The
command's own output is ``runs/signoff-8.log``.

The verdict was ``SIGNOFF PASS``: 28 checks passed and six were not applicable (frozen,
antenna, rebuilt, levels, faults, and record, which this run wrote). The run took
1 hour 56 minutes, most of it in the timing audit of the exceptions, constraints, clocks
and SDC groups and in the routing group.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 990 s
   PASS  coverage     3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 2209 s
   PASS  electrical   13 of 13 items passed, 2481 s
   PASS  slack        36 of 36 items passed, 2499 s
   PASS  mutants      2 of 2 items passed, 2896 s
   PASS  drc          3 of 3 items passed, 3011 s
   PASS  ir           2 of 2 items passed, 3161 s
   PASS  sdc          21 of 21 items passed, 6335 s
   PASS  routing      6 of 6 items passed, 6958 s
   SIGNOFF PASS cdfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (l5e, release 1.2)
     - Sign-off 8 (l7, release 1.4)
   * - Setup slack, func SS / TT / FF
     - +29.9 / +131.0 / +182.4 ps
     - +7.2 / +118.4 / +169.8 ps
   * - Hold slack, func FF / TT / SS
     - +6.5 ps at FF
     - +2.7 / +10.5 / +20.7 ps
   * - Worst ``pclk`` path, bounded crossing paths (SS)
     - more than 4 ns
     - +4.42 ns, at least +754 ps against 952 ps
   * - Static drop, VDD / VSS
     - 2.62% / 2.56%
     - 2.63% / 2.56%
   * - Power, workload at TT
     - 349.8 mW
     - 349.6 mW
   * - Synthesized cells, cell area
     - 111,656, 21,135.3 um2
     - 111,889, 21,233.7 um2
   * - Wire length
     - 2.447 m
     - 2.574 m
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 94 and 109)

The worst setup path is the ``axi_wready`` input into the write skid buffer, as on
l5e, and the worst hold path is inside the token intake (run record Route 6). The drop's
worst points moved to ``u_store_c0`` macro 3 (VDD) and ``u_store_l1`` macro 0 (VSS).
The DRC deck ran on 301 of the die's 1,505 windows. The project's own checks on the same
layout passed (floorplan, Vt mix, grid share, GDS layers, scan chains, port clocks, the
scan-shift simulation and both equivalence proofs of the final netlist), except the
hand-off views' model check, which found 12 faults at three inputs, up to 8.1 ps at
``scan_in[13]`` against its 5 ps bound (``make views``, run record Route 6).

No release run under the release bars (``make release`` from a clean checkout) was made
on l7 in this session, so the record has not yet been compared by such a run.
