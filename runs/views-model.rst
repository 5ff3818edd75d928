Views model
===========

Why the views check fails on the ``rpl_tvalid`` input: the block's Liberty model at SS
reads that input's setup slack 16.9 ps below the netlist's (8.5 ps at TT, 6.6 ps at FF),
against the check's 5 ps. The runs below were made on layout l5, the layout of sign-off
5, rebuilt by ``make final`` from commit ``9d563a2`` (the same RTL, flow and layout
scripts as sign-off 5's commit ``6ab6d65``), with the views built by ``make views`` at
two to four threads.

The difference
--------------

The check times the block's ports twice under the hand-off SDC of the corner: on the
netlist with its SPEF, and on the model in a wrapper with the same ports. At SS::

    flat   port rpl_tvalid input 123.688293 74.393341
    model  port rpl_tvalid input 106.805664 74.554138

Setup differs by 16.9 ps, hold by 0.2 ps. The next largest setup difference of any data
input is 4.6 ps (``rpl_tlast``); 363 of the 424 inputs timed on both sides agree within
1 ps (the two resets, whose bound ignores clock latency, are among the rest and only
reported).

``rpl_tvalid`` reaches three registers, all in the replay input: ``ready_q``, ``window``
and ``capture_valid`` (fan-out traced from the port in the timer, every arc). The worst
setup path ends at ``ready_q`` on both sides. On the netlist it has 305.1 ps of data
delay from the port pin, 417.6 ps of capture clock latency and 34.3 ps of setup, a
margin of -78.2 ps. The model's table gives -63.3 ps at the same transitions (15.2 ps
on the clock pin, 21.9 ps on the input), for the falling input.

Where it comes from
-------------------

The model is written in a session that holds the routed netlist, its SPEF and the model
SDC, which is the mode's SDC without the port drivers, with ``scan_en`` and
``test_mode`` left free. The first point of each check table is the margin with 0 ps
on the input and on the clock. ``scripts/probe_model_corner.tcl`` sets up the same
session, takes the clock uncertainty out and sets 0 ps on every input, and reads each
probed input's worst setup and hold margin from the timer; ``scripts/probe_model_corner.py``
compares them with the tables' first entries (``make model-probe``, which is not part
of ``make views`` or ``make signoff``). The run gave:

.. list-table::
   :header-rows: 1

   * - Input, edge, check
     - SS model / timer (ps)
     - TT model / timer (ps)
     - FF model / timer (ps)
   * - ``rpl_tvalid`` rise, setup
     - -62.92 / -83.45
     - -70.34 / -81.81
     - -70.52 / -78.80
   * - ``rpl_tvalid`` fall, setup
     - -64.76 / -79.46
     - -69.16 / -77.36
     - -69.16 / -75.49
   * - ``rpl_tvalid`` rise and fall, hold
     - equal within 0.01
     - equal within 0.01
     - equal within 0.01
   * - ``rpl_tlast`` rise, setup
     - -176.09 / -176.09
     - -139.13 / -139.13
     - -122.98 / -122.98
   * - ``rpl_tlast`` fall, setup
     - -145.69 / -145.86
     - -117.72 / -117.81
     - -101.40 / -101.45
   * - ``rpl_tlast`` rise and fall, hold
     - equal within 0.01
     - equal within 0.01
     - equal within 0.01

So the model writer's own table disagrees with the timer at the point where both read
the same session, by 14.7 to 20.5 ps at SS, for the setup of ``rpl_tvalid`` only. Its
hold values, and every value of ``rpl_tlast``, which reaches ``ready_q`` through the
same last gates, agree. The probe fails on ``rpl_tvalid`` and passes on ``rpl_tlast``.
The model's setup values for ``rpl_tvalid`` also barely move between TT and FF (-69.16
ps at both for the falling input), where the timer's move by 1.9 ps.

Ruled out, each by writing the model again in a changed session and reading the same
table:

- the database: a model written from the netlist and SPEF, without the database, gave
  the same table, entry for entry;
- the free scan ports: with ``scan_en`` and ``test_mode`` held by the SDC's case
  analysis, the table is the same;
- the derates: the model carries them (its hold values equal the derated timer's), and
  with the derates removed from both sides of the check the netlist's setup slack moves
  from 123.7 to 160.7 ps while the model's stays at 107.3 ps, so they are not applied
  twice;
- the port drivers: the model SDC has none, and the probe sets 0 ps on both pins.

What inside the writer gives the other value was not found: its internals were not
read, and its debug output for this step printed nothing.

Consequence
-----------

The model errs on the safe side, by at most 20.5 ps of setup on one input at SS. The
views check stays failing on it, with its 5 ps tolerance unchanged, so ``make views`` and
``make signoff`` end with an error after the sign-off command's verdict. The integration
notes tell a chip team to time ``rpl_tvalid`` on the netlist with its SPEF where the
setup margin at that port matters.
