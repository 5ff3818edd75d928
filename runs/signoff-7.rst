Sign-off 7
==========

The first whole run on layout l7 (run record Route 6), meant to write the record of
release 1.4: ``make signoff-run RECORD=--record SIGNOFF_ARGS="-j 6"``, that is
``signoff run signoff/cdfa.toml -j 6 --record``, on the build of commit ``6ca4eda``'s
sources, on 2026-12-25 from 14:01 UTC. It was stopped after 70 minutes, once a check
had failed on the layout, and wrote no figures.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 434 s
   PASS  placement    4 of 4 items passed, 549 s
   PASS  grid         7 of 7 items passed, 1693 s
   PASS  coverage     3 of 3 items passed, 1711 s
   PASS  bench        16 of 16 items passed, 1775 s
   PASS  lvs          7 of 7 items passed, 1800 s
   PASS  macros       7 of 7 items passed, 2570 s
   PASS  crossings    11 of 11 items passed, 2585 s
   PASS  rtl          7 of 7 items passed, 3313 s
   PASS  gatesim      24 of 24 items passed, 3439 s
   PASS  power        4 of 4 items passed, 3589 s
   FAIL  electrical   12 of 13 items passed, 3644 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: byt_tlast
   PASS  parasitics   3 of 3 items passed, 3647 s
   PASS  slack        36 of 36 items passed, 3653 s
   PASS  corners      11 of 11 items passed, 3653 s
   PASS  ir           2 of 2 items passed, 4173 s

``byt_tlast`` is ``byt_tvalid`` and the beat's last bit, formed by a gate. The route stage's timing repair removed 2,331 buffers, and on l7 it left a
``NOR2x1`` driving the port, where every other output has a buffer or an inverter. The
port-buffer stage buffered only output ports whose net also feeds logic inside. It now
also buffers every output port whose driver is not a buffer, an inverter or a flop
(commit ``35c982d``). On l7 that is ``byt_tlast`` alone. The stage was run again on the
same routed database, with 0 router violations, ``byt_tlast`` at +287.1 ps and the same
M7 feed points, and a second build gave the same routed DEF (SHA-256
``06bcf6609a3eade3...``).

Not run before the stop: routing, mutants, drc, sdc, clocks, constrained and exceptions.
The trial of run record Route 6 had passed routing and drc on the same routed database
before the stage's change. Sign-off 8 ran every check on the changed layout.
