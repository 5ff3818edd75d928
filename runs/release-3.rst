Release 3
=========

The release run of release 1.2: ``make release THREADS=4 SIGNOFF_ARGS="-j 6"`` from a
clean checkout of commit ``9599660`` with ``build/`` empty, on 2026-12-24 from 07:45
UTC. Since release 1.1 the layout stages take the layout tool's own options and steps
from a hook file in ``tools/``, the top-level bench judges every stop of the token
stream and queued ``LOAD`` writes in three runs (run record Mutants 4), the lane's unit
testbench checks the allocation rule that mutant 109 breaks, and ``make
bench-four-state`` runs the twelve top-level runs in the four-state simulator. The RTL
is the frozen one of commit ``e72c80f``. The command's own output is
``runs/release-3.log``.

The verdict was ``SIGNOFF PASS`` with the release bars applied: 29 checks passed, five
were not applicable (frozen, antenna, rebuilt, levels, faults), and nothing was open.
The ``record`` check compared the run's figures with those of ``runs/signoff.csv``
(sign-off 6): 26 of 26 passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 1108 s
   PASS  slack        36 of 36 items passed, 1697 s
   PASS  routing      6 of 6 items passed, 3156 s
   PASS  mutants      2 of 2 items passed, 3963 s
   PASS  drc          3 of 3 items passed, 4134 s
   PASS  sdc          21 of 21 items passed, 4502 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (the command's ``report.json``) equal those of release 2, except coverage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +29.9 ps (func SS); +131.0 ps TT, +182.4 ps FF; shift +4.38 ns SS
   * - Hold slack, worst
     - +6.5 ps (FF); +10.9 ps TT, +20.7 ps SS
   * - ``clk`` port-register skew from the mean
     - 33.1 ps (SS)
   * - Static drop
     - 2.62% (18.4 mV)
   * - Power, workload at TT
     - 349.8 mW, of it 310.4 mW the macros (the specification's 3.5 mW each)
   * - Lane rate, workload
     - 1.0
   * - Synthesized cells, placed cells
     - 111,656; 138,456
   * - Bench
     - 12 of 12 runs
   * - Mutants (all, control)
     - 30 of 30, 18 of 20 (survivors 94 and 109)
   * - Coverage, lines and branches
     - 98.9%, 98.3% (release 2: 98.8%, 98.1%)

The routed DEF (``build/cdfa/final/cdfa.def``, SHA-256 ``1f24d903c50a6bc4...``) and the
synthesized netlist (``218444a132f1b264...``) are those of release 2 and sign-off 6 byte
for byte, so moving the tool's options into the hook file changed no result. The GDS
(``82b4a895049afe23...``) differs from release 2's; its bytes were not compared.

The project's own checks after the verdict all passed, and ``make release`` ended with
exit status 0 at 09:20 UTC, 1 hour 35 minutes after it started: floorplan, Vt mix (7.8%
SLVT synthesized, 11.5% placed), grid share, GDS layers, scan chains, port clocks
(``misses 0``), four-state reset (``XCHECK PASS``), the twelve top-level runs in the
four-state simulator (12 passed), equivalence (both proofs ``EQUIVALENT``), the scan
shift of all 16 chains, and the hand-off views. Each of the six hand-off SDCs read
alone, and the views check gave the table of release 2 (largest model difference -4.4
ps of setup on ``rpl_tlast`` at SS, against 5 ps).

CI (``.ci/run`` with an empty ``HOME``) passed from a fresh clone of the same commit in
17 minutes 51 seconds, started beside this run.

Not judged: antenna (the kit has no antenna rules), levels (flat), frozen, rebuilt and
faults (nothing listed). The DRC deck ran on 301 of the die's 1,505 windows, 208 of
24,238 registers' next states in the RTL equivalence rest on random cycles, and the
power, the drop and paths through the macros are estimates, since the macros have a
typical view only and 3.5 mW each.
