Release 5
=========

The release run of release 1.4: ``make release THREADS=4 SIGNOFF_ARGS="-j 10"`` from a
clean checkout of commit ``5c124bb`` with ``build/`` empty (a link to an empty folder),
on 2026-12-25 from 17:15 UTC. It built layout l7 from the committed files, its routed
DEF byte for byte that of sign-off 8 (SHA-256 ``06bcf6609a3eade3...``, as the CI build
of ``c3c8bad`` also gave), ran ``signoff run signoff/cdfa.toml -j 10 --release``, and
then the project's own checks on the same layout. The command's own output is
``runs/release-5.log``.

The verdict was ``SIGNOFF PASS`` with the release bars applied: 29 checks passed and five
were not applicable (frozen, antenna, rebuilt, levels, faults). The record check compared
the run's figures with sign-off 8's, 26 of 26. CI ran beside it for its first 22 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 725 s
   PASS  coverage     3 of 3 items passed, 2016 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  slack        36 of 36 items passed, 3726 s
   PASS  drc          3 of 3 items passed, 3951 s
   PASS  mutants      2 of 2 items passed, 3984 s
   PASS  sdc          21 of 21 items passed, 6793 s
   PASS  routing      6 of 6 items passed, 7565 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks after the verdict passed: floorplan, Vt mix (6.7% and 13.9% SLVT), grid
share, GDS layers, scan chains, port clocks (no miss), the four-state bench (12 of 12),
the reset check (``XCHECK PASS``), both equivalence proofs of the final netlist
(``EQUIVALENT``), the scan-shift simulation of all 16 chains and the six hand-off SDCs each read alone. The views' model
check failed as on sign-off 8's build, with 12 faults at ``scan_in[13]``, ``scan_in[4]``
and ``axi_rdata[3]``, so ``make release`` ended with exit status 2 at 19:50 UTC, 2 hours 35 minutes after it started (run record
Route 6).
