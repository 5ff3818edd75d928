Sign-off 5
==========

The closing whole run: ``make signoff THREADS=4 SIGNOFF_ARGS="-j 6 --record"`` from a
clean checkout of commit ``6ab6d65`` with ``build/`` empty. It synthesized the RTL of
commit ``e72c80f`` (the update tile's drain behind the next tile), ran the flow to the
final database and GDS at four threads, and then ran the sign-off command in modes func
and shift at SS, TT and FF. The layout is l5 of run record Route 4, which the clean build
reproduced exactly (the same final netlist, byte for byte). The build took 10 minutes,
and the sign-off command 2 hours 32 minutes, of which the two slow-corner timing audits
took about 95 minutes each. The verdict was ``SIGNOFF PASS``. The command's own output
is ``runs/signoff-5.log``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3514 s
   PASS  ir           2 of 2 items passed, 3716 s
   PASS  routing      6 of 6 items passed, 5630 s
   PASS  mutants      2 of 2 items passed, 6645 s
   PASS  drc          3 of 3 items passed, 7322 s
   PASS  clocks       16 of 16 items passed, 9138 s
   PASS  sdc          21 of 21 items passed, 9139 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cdfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 4 (route 3, RTL ``6289bd2``)
     - Sign-off 5 (l5, RTL ``e72c80f``)
   * - Setup slack, worst
     - +38.1 ps (func SS)
     - +29.9 ps (func SS, lane 0's row cache)
   * - Hold slack, worst
     - +3.4 ps (FF)
     - +6.5 ps (FF, a scan input of lane 0's row cache)
   * - Output hold at the ports, worst
     - not recorded
     - +39.6 ps at FF (``apb_pslverr``)
   * - ``clk`` port-register skew from the mean (at most 47.6 ps)
     - 26.1 ps at SS
     - 33.1 ps at SS, 23.7 ps at TT, 21.1 ps at FF
   * - Clock-pin slew at TT (at most 60 ps)
     - 31.3 ps
     - 34.2 ps
   * - Static drop (at most 3%)
     - 2.61% VDD, 2.56% VSS
     - 2.62% VDD, 2.56% VSS
   * - Power, workload at TT
     - 349.3 mW
     - 349.8 mW
   * - Lane rate, workload (at least 1.0)
     - 0.9966
     - 1.0
   * - Synthesized cells
     - 111,922
     - 111,656
   * - Cell area
     - 20,808 um2
     - 21,127 um2
   * - Wire length
     - 2.32 m
     - 2.45 m
   * - Mutants (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 94 and 109)
   * - Coverage, lines and branches
     - 98.5%, 98.0%
     - 98.5%, 98.0%
   * - DRC
     - 0 beyond stock rules, 301 windows
     - 0 beyond stock rules, 301 windows; 190,362 markers in 14 stock rules

The scan ports' budgets in mode func, which sign-off 4 found missing, passed here, as
in the partial run of Sign-off 4b. The figures went to ``runs/signoff.csv``.

Not judged: antenna (the kit has no antenna rules), levels (flat), frozen, rebuilt and
faults (nothing listed). The DRC deck ran on 301 of the die's 1,505 windows. LVS traced
the GDS's metal and vias to the cells' pins without device extraction. 208 of 79,890
compare points of the RTL equivalence rest on random cycles. Paths through the macros
and the power are estimates, because the macros have a typical view only and 3.5 mW
each from the specification.
