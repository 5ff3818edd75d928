Release 2
=========

The release run of release 1.1: ``make release THREADS=4 SIGNOFF_ARGS="-j 6"`` from a
clean checkout of commit ``164ef61`` with ``build/`` empty, on 2026-12-24 from 03:34
UTC. ``make release`` is ``make signoff`` with ``--release`` added to the sign-off
command. The run built the design from the committed files (the same synthesis,
layout and ECO stage as sign-off 6, at four threads), ran ``signoff run
signoff/cdfa.toml -j 6 --release`` in modes func and shift at SS, TT and FF (verdict at
about 05:14), and then the project's own checks on the same layout. The command's own
output is ``runs/release-2.log``.

The verdict was ``SIGNOFF PASS`` with the release bars applied: 29 checks passed, five
were not applicable (frozen, antenna, rebuilt, levels, faults), and nothing was open.
The ``record`` check compared the run's figures with those that sign-off 6 wrote into
``runs/signoff.csv``: 26 of 26 passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 151 s
   PASS  slack        36 of 36 items passed, 1814 s
   PASS  ir           2 of 2 items passed, 2319 s
   PASS  routing      6 of 6 items passed, 4012 s
   PASS  mutants      2 of 2 items passed, 4448 s
   PASS  drc          3 of 3 items passed, 4828 s
   PASS  sdc          21 of 21 items passed, 5238 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (the command's ``report.json``):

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
   * - Clock-pin slew at TT
     - 34.2 ps
   * - Static drop
     - 2.62% VDD (18.4 mV), 2.56% VSS
   * - Power, workload at TT
     - 349.8 mW, of it 310.4 mW the macros (the specification's 3.5 mW each)
   * - Lane rate, workload
     - 1.0
   * - Synthesized cells, placed cells
     - 111,656; 138,456
   * - Die
     - 428.112 x 344.520 um (147,493 um2), aspect 1.243
   * - Bench
     - 12 of 12 runs
   * - Mutants (all, control)
     - 100%, 90% (survivors 94 and 109)
   * - Coverage, lines and branches
     - 98.8%, 98.1%
   * - DRC, router violations
     - 0 beyond the stock rules in 301 of 1,505 windows; 0

The judged files, by the first 16 hex digits of their SHA-256 as the command recorded
them: ``build/cdfa/final/cdfa.def`` ``1f24d903c50a6bc4``, the DEF of sign-off 6 byte
for byte, ``build/cdfa/synth/cdfa.v`` ``218444a132f1b264``, and
``build/cdfa/final/cdfa.gds`` ``73b0a222be4f10fb``. The GDS has the same size as
sign-off 6's and differs from it in 1,314 bytes; the first of them lie in the records'
time stamps, and the rest were not examined.

The project's own checks after the verdict all passed, and ``make release`` ended with
exit status 0 at 05:25 UTC, 1 hour 52 minutes after it started: floorplan, Vt mix (7.8%
SLVT synthesized, 11.5% placed), grid share, GDS layers, scan chains, port clocks
(``misses 0``), four-state reset (``XCHECK PASS``), equivalence (synthesized netlist
against the RTL and final netlist against the synthesized one, both ``EQUIVALENT``),
the scan shift of all 16 chains, and the hand-off views. Each of the six hand-off SDCs
read alone, and the views check passed with the same table as sign-off 6 (largest model
difference -4.4 ps of setup on ``rpl_tlast`` at SS, against 5 ps).

Not judged: antenna (the kit has no antenna rules), levels (flat), frozen, rebuilt and
faults (nothing listed). The DRC deck ran on 301 of the die's 1,505 windows, LVS traced
metal and vias to the cells' pins without device extraction, 208 of 24,238 registers'
next states in the RTL equivalence rest on random cycles, and paths through the macros,
the power and the drop are estimates, since the macros have a typical view only and
3.5 mW each.
