Release 6
=========

The release run of release 1.5: ``make release THREADS=4 SIGNOFF_ARGS="-j 12"`` from a
clean checkout of commit ``e83951b`` with ``build/`` empty (a link to an empty folder),
on 2026-12-26 from 00:13 UTC. It built layout l8 from the committed files, its final
DEF byte for byte that of sign-off 9 (SHA-256 ``8110671282b60b9e...``), ran ``signoff
run signoff/cdfa.toml -j 12 --release``, and then the project's own checks on the same
layout. The command's own output is ``runs/release-6.log``.

The verdict was ``SIGNOFF PASS`` with the release bars applied: 29 checks passed and five
were not applicable (frozen, antenna, rebuilt, levels, faults). The record check compared
the run's figures with sign-off 9's, 26 of 26.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 517 s
   PASS  coverage     3 of 3 items passed, 573 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  slack        36 of 36 items passed, 2181 s
   PASS  mutants      2 of 2 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  sdc          21 of 21 items passed, 5597 s
   PASS  routing      6 of 6 items passed, 6396 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks after the verdict all passed: the hand-off views and their checks (every
SDC read alone, the model within 1.7 ps of the netlist at every port and corner),
floorplan, Vt mix (6.7% and 13.9% SLVT), grid share, GDS layers, scan chains, port
clocks (no miss), the reset check (``XCHECK PASS``), the four-state bench (12 of 12),
both equivalence proofs of the final netlist (``EQUIVALENT``) and the scan-shift
simulation of all 16 chains. ``make release`` ended with exit status 0 at 02:24 UTC,
2 hours 11 minutes after it started. The sign-off command alone took 1 hour 47 minutes
(1 hour 32 minutes in sign-off 9).
