Sign-off 2
==========

The second whole run of the sign-off command (``signoff run signoff/cdfa.toml -j 3
--record``) was started on the layout of route 3: the clean build of the frozen RTL
(commit ``6289bd2``) with the layout scripts of commit ``0effcc6``, 134,744 cells
without taps and fill. It ran for 2 hours 3 minutes and was stopped in its DRC check,
which had judged 46 of its 301 windows in about 85 minutes and would not have ended
within the session. The run therefore has no verdict and wrote no report. The checks
that ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row cdfa:rtl: remove the row
   PASS  bench        14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row cdfa:electrical:*: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cdfa:slack:*: remove the row
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 4.3036 % (at most 3), 30.1 mV at u_store_h0.g_macro[2].u_sram.u_macro
   PASS  gatesim      20 of 20 items passed

The rtl, electrical and slack failures are only the pending rows of sign-off 1, which
nothing fails under any more; the rows are gone. The rtl check now reads the RTL, and
235 of its 79,824 compare points rest on random cycles rather than a proof (products of
the score slices and the decision).

Timing, from the check's reports, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, SS
     - +0.0381
     - +0.0083
   * - func, TT
     - +0.1362
     - +0.0047
   * - func, FF
     - +0.1883
     - +0.0034
   * - shift, SS
     - +4.3998
     - +0.0083

Drop
----

The VSS feed points, a lattice half a pitch off the VDD one, ended 30 to 38 um inside
the west and east edges, and the drop reached 4.30% at the H0 macros on the west edge.
Lattice points up to half a pitch outside the grid are now pulled onto its edge (95 VDD
and 114 VSS points). The drop check alone on the same layout
(``--only ir``, on a copy of the configuration with the new points) then read:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 2.6113 % (at most 3), 18.3 mV at u_store_c3.g_macro[3].u_sram.u_macro
           drop/VSS: 2.5617 % (at most 3), 17.9 mV at u_store_c1.g_macro[3].u_sram.u_macro

DRC
---

The 46 windows that the DRC check had judged held about 45,000 markers of the kit's
deck. Most are via rules of the wide grid straps, where a cut is narrower than the
strap (``V5.M6.AUX.2`` 15,326, ``V6.M7.AUX.2`` 8,579, ``V4.M5.AUX.2`` 7,564), then
``V2.M3.AUX.2`` (3,780), the M4 parallel-run rule ``M4.S.5`` (3,712), ``LIG.S.4-5``
(2,545), ``M5.S.5`` (1,070) and ``GATE.S.1`` (561). Whether the check counts these
markers as violations, and where in the layout they lie, was not found out: the run
stopped before the check's verdict. The item stays open under ``cdfa:drc:*``.

Not reached in this run: routing, drc, clocks, sdc, constrained, exceptions, goals,
mutants, faults, record. All but drc were run next without it, as sign-off 3
(``--only routing,clocks,sdc,constrained,exceptions,goals,faults,slack,power,ir,mutants
-j 4 --record``). After 85 minutes it had passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           VDD at the 95 points of power.sources; VSS at the 114 points of power.sources
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           survivor 94 (control): rtl/cdfa_histogram.sv:674: '|clean_candidate' stuck at 1
           survivor 109 (control): rtl/cdfa_lane_cache.sv:334: 'evict_row == pick_row' stuck at 1

Its timing audit of func SS, which the clocks, sdc, constrained and exceptions checks
read, ran on one thread and had not ended after 60 minutes, so those four checks ended
on the time-out as errors. The goals check found no bench figures, because the bench was
not in the selection (sign-off 2 measured them: lane rate 0.9966 against 1.0, the rest
met). Faults had nothing to judge. The run wrote its five main figures to
``runs/signoff.csv``: setup slack 0.038081 ns, hold slack 0.003426 ns, power 349.3 mW,
wire length 2.32 m and the period. The configuration now sets ``patience = 4`` for the
next run.
