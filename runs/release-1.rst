Release 1
=========

The release run of release 1.0: ``make release THREADS=4 SIGNOFF_ARGS="-j 6"`` from a
clean checkout of commit ``1bbbf31`` with ``build/`` empty, on 2026-12-23 from 21:35
to 23:20 UTC. ``make release`` is ``make signoff`` with ``--release`` added to the
sign-off command, so the run built the design from the committed files (synthesis of
the RTL of commit ``e72c80f``, the flow to the final database, GDS and feed points at
four threads, 5 minutes 37 seconds), ran ``signoff run signoff/cdfa.toml -j 6
--release`` in modes func and shift at SS, TT and FF (1 hour 26 minutes), and then the
project's own checks on the same layout (13 minutes).

The verdict was ``SIGNOFF PASS`` with the release bars applied: 29 checks passed, five
were not applicable, and nothing was open (``signoff/pending`` is empty). The release
bars add the ``record`` check, which compares the run's figures with
``runs/signoff.csv``: 26 of 26 passed, so the figures are those of sign-off 5. The
final netlist is the one of sign-off 5 (layout l5), byte for byte. The command's own
output is ``runs/release-1.log``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2111 s
   PASS  ir           2 of 2 items passed, 2531 s
   PASS  routing      6 of 6 items passed, 3160 s
   PASS  mutants      2 of 2 items passed, 3798 s
   PASS  drc          3 of 3 items passed, 4493 s
   PASS  sdc          21 of 21 items passed, 5154 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (the command's ``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +29.9 ps (func SS); +131.1 ps TT, +182.4 ps FF; shift +4.38 ns SS
   * - Hold slack, worst
     - +6.5 ps (FF); +10.9 ps TT, +20.7 ps SS
   * - ``clk`` port-register skew from the mean
     - 33.1 ps (SS)
   * - Clock-pin slew at TT
     - 34.2 ps
   * - Static drop
     - 2.62% (18.4 mV)
   * - Power, workload at TT
     - 349.8 mW, of it 310.4 mW the macros (the specification's 3.5 mW each)
   * - Lane rate, workload
     - 1.0
   * - Synthesized cells, placed cells
     - 111,656; 138,373
   * - Die
     - 428.112 x 344.520 um (147,493 um2), aspect 1.243
   * - Mutants (all, control)
     - 100%, 90% (survivors 94 and 109)
   * - Coverage, lines and branches
     - 98.5%, 98.0%
   * - DRC, router violations
     - 0 beyond the stock rules in 301 of 1,505 windows; 0

The judged files, by the first 16 hex digits of their SHA-256 as the command recorded
them: ``build/cdfa/final/cdfa.def`` ``3d62caf3e1e1bfd3``, ``build/cdfa/final/cdfa.gds``
``9b2bbd7e0324e4f6``, ``build/cdfa/synth/cdfa.v`` ``218444a132f1b264``.

The project's own checks after the verdict: floorplan, Vt mix (7.8% SLVT synthesized,
11.5% placed), grid share (M6 13.3%, M7 15.1%), GDS layers, scan chains, port clocks,
four-state reset (``XCHECK PASS``), equivalence (synthesized netlist against the RTL,
final netlist against the synthesized one, both equivalent) and the scan shift of all
16 chains passed. The hand-off views were all built, and each of the six hand-off SDCs
read alone. The views check failed as before, on the model's setup of ``rpl_tvalid``
(-16.9 ps at SS, -8.5 at TT, -6.6 at FF against 5 ps; run record Views model), so
``make release`` ended with exit status 2 after the verdict.

Two earlier starts from the same clone did not count: the first asked for
``--record`` as well, which the command refuses with ``--release`` (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``) after
the build; the second, without ``--record``, was stopped a minute in so that the run
could start again from an empty ``build/``.

Not judged, as in sign-off 5: antenna (the kit has no antenna rules), levels (flat),
frozen, rebuilt and faults (nothing listed). The DRC deck ran on 301 of the die's 1,505
windows, LVS traced metal and vias to the cells' pins without device extraction, 208 of
79,890 compare points of the RTL equivalence rest on random cycles, and paths through
the macros, the power and the drop are estimates, since the macros have a typical view
only and 3.5 mW each.
