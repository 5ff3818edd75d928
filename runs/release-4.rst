Release 4
=========

The release run of release 1.3: ``make release THREADS=4 SIGNOFF_ARGS="-j 4"`` from a
clean checkout of commit ``ad15fa7`` with ``build/`` empty (a link to an empty folder),
on 2026-12-24 from 19:17 UTC. It rebuilt release 1.2's routed database from the frozen
sources, then the ECO of release 1.3 on it (run record ECO 1), ran
``signoff run signoff/cdfa.toml --release`` and ``signoff run signoff/cdfa_eco.toml
--release`` side by side, each at ``-j 4``, and then the project's own checks on both
databases. The command's own output is ``runs/release-4.log``.

A first try, ``make release ECO_RECORD=--record`` from a clean checkout of ``85d9acc``,
stopped the ECO's run at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the ECO configuration's first whole run wrote its record outside the release
(``make signoff-eco`` with ``--record``, run record ECO 1), and this run compares with
it.

Both verdicts were ``SIGNOFF PASS`` with the release bars applied. Release 1.2's run
passed 29 checks, with five not applicable (frozen, antenna, rebuilt, levels, faults),
and its record check compared with sign-off 6's figures, 26 of 26. The ECO's run passed
30 checks, the frozen check and the four goals on its figures among them, with four not
applicable (antenna, rebuilt, levels, faults), and its record check compared with run
record ECO 1's figures, 26 of 26. Nothing stood open in either.

.. code-block:: text

   release 1.2 (signoff/cdfa.toml)
   PASS  bench        16 of 16 items passed, 1241 s
   PASS  slack        36 of 36 items passed, 2525 s
   PASS  routing      6 of 6 items passed, 5254 s
   PASS  mutants      2 of 2 items passed, 7065 s
   PASS  drc          3 of 3 items passed, 7358 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release 1.3 (signoff/cdfa_eco.toml)
   PASS  frozen       6 of 6 items passed, 504 s
   PASS  bench        16 of 16 items passed, 2477 s
   PASS  slack        36 of 36 items passed, 4296 s
   PASS  routing      6 of 6 items passed, 5496 s
   PASS  mutants      2 of 2 items passed, 8099 s
   PASS  drc          3 of 3 items passed, 8289 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cdfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, func SS, TT, FF
     - +29.9, +131.0, +182.4 ps
     - +29.9, +129.5, +182.4 ps
   * - Hold slack, worst (FF)
     - +6.5 ps
     - +6.5 ps
   * - Static drop, VDD
     - 2.62%
     - 2.62%
   * - Power, workload at TT
     - 349.8 mW
     - 349.8 mW
   * - Placed cells
     - 138,456
     - 138,466
   * - Cells added, removed, moved; nets rerouted
     - none
     - 14, 4, 0; 46
   * - Coverage, lines and branches
     - 98.9%, 98.3%
     - 98.9%, 98.3%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The two runs side by side took about 2 hours 17 minutes from their start to the second
verdict, against about 1 hour 15 minutes for release 3's run alone at ``-j 6``. The machine's memory reached 46.5 GB
with 12 GB of swap in use while both runs' timing audits and DRC ran.

The routed DEF of release 1.2 (``build/cdfa/final/cdfa.def``, SHA-256
``1f24d903c50a6bc4...``) and its synthesized netlist (``218444a132f1b264...``) are
those of release 3 and sign-off 6 byte for byte. The ECO's routed DEF
(``build/cdfa-eco/final/cdfa.def``, ``17fecbb73d29e6bc...``) is the one that the record
run judged. The GDS files (``ba8469eb3141c1fd...`` and ``5673c046bbba55c2...``) were not
compared with earlier ones.

After the verdicts the project's own checks all passed, and ``make release`` ended with
exit status 0 at 22:25 UTC, 3 hours 8 minutes after it started. On release 1.2's
database: the hand-off views (each of the six SDCs read alone, the model within 4.4 ps
of the netlist), floorplan, Vt mix (7.8% SLVT synthesized, 11.5% placed), grid share,
GDS layers, scan chains (24,218 flops, longest 1,557), port clocks (``misses 0``),
four-state reset (``XCHECK PASS``), the twelve top-level runs in the four-state
simulator (12 passed), equivalence (both proofs ``EQUIVALENT``) and the scan shift of
all 16 chains. On the ECO's database: Vt mix (9.5% of the patched synthesis, 18.0% of
the routed cells), grid share, GDS layers, scan chains (24,219 flops, longest 1,558),
port clocks (``misses 0``), the scan shift, the patched copy's unit testbenches (register
cases a to e and context store case f with 0 failed), its twelve four-state runs and
reset check, both proofs (``EQUIVALENT`` in 42 s and 6 s), the hand-off views of release
1.3 (each SDC read alone, the model within 4.4 ps of the netlist), the whole global
routes (1,585 and 1,680 tracks), and the release 1.3 bench's ``refresh`` run on release
1.2's RTL, which failed as it must::

    BENCH ERROR apb: LOAD write of set 2 has reached wait state 6, beyond the limit of 5
    BENCH ERROR apb: LOAD write of set 0 has reached wait state 6, beyond the limit of 5
    BENCH ERROR: watchdog expired (40 bytes of 53 and 39 of 52, 1 frames checked, token beat 300, replay beat 236)
    BENCH FAIL

CI (``.ci/run`` with an empty ``HOME``) passed from a fresh clone of the same commit in
26 minutes 22 seconds, started beside this run.

Not judged: antenna (the kit has no antenna rules), levels (flat), rebuilt and faults
(nothing listed), and frozen for release 1.2 (nothing frozen). The DRC deck ran on 301
of the die's 1,505 windows, and the power, the drop and paths through the macros are
estimates, since the macros have a typical view only and 3.5 mW each. What the ECO's
incremental global route adds to the overflow was not measured (run record ECO 1).
