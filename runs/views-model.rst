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

The cause
---------

A later session took the slow-corner session apart one arc at a time, in scratch
scripts that wrote a model and read the timer after each change (not committed; the
steps are given here):

- With the setup check of two of the three registers disabled
  (``set_disable_timing -from CLK -to D``), each register alone gave the same offset:
  ``ready_q`` -62.92 ps in the model against -83.45 ps from the timer, ``window`` -206.79
  against -226.71 and ``capture_valid`` -219.57 against -241.02 (rising input). So the
  offset lies in the path's common start, not at an endpoint. A ``set_false_path -to``
  did not serve, because the model writer leaves out exceptions with ``-to``.
- The path's first gate after the input buffer is a NAND2 whose other input is the net
  of the output port ``rpl_tready`` (``accept = rpl_tvalid & ready_q``, and
  ``rpl_tready`` is ``ready_q``). That net carries the port's load and two internal
  loads, and its slew (155 ps at SS with the SDC's 4 fF) sets the NAND's output slew,
  which the timer takes as the worst over the gate's inputs. With the arc from that
  input disabled, model and timer agreed exactly (-91.73 ps both).
- Sweeping the load on ``rpl_tready`` in the timer moved the margin from -86.5 ps
  (0 fF) through -83.5 (4 fF) to -58.8 ps (46 fF). The model's -62.92 ps sits near
  40 fF: while it characterises an input, the writer loads the output ports harder than
  the SDC does, and the difference reaches inputs only through a net that feeds an output
  port and internal logic at once.

Eighty-three output ports of the closing layout had such a net (the AXI write data,
``rpl_tready``, ``tok_tready``, ``apb_pready`` and others). The placement stage buffers
only the inputs.

The fix
-------

An ECO stage on the routed database (``make eco``, between routing and fill) gives each
output port whose net has an internal load a buffer of its own (BUFx4), so that the port
net carries only the buffer and the port. Only the new cells may move. The run, at 8
threads on the routed database of layout l5, inserted 83 buffers, moved six of them up
to 18.2 um to find a free site, and routed them with no router violation (three passes,
2.4 s). Its extracted timing: no negative setup slack, worst hold 6.6 ps at the
corners loaded together, against 3.8 ps on the routed database before it.

The views built again from that layout (``make views``, 8 threads) pass their check:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup difference, model minus netlist (ps)
     - Largest hold difference (ps)
   * - SS
     - -4.4 (``rpl_tlast``)
     - +3.8 (``rpl_tlast``)
   * - TT
     - -4.3 (``rpl_tlast``)
     - +3.8 (``rpl_tlast``)
   * - FF
     - -3.9 (``rpl_tlast``)
     - +3.4 (``rpl_tlast``)

``make model-probe`` now passes at every corner: ``rpl_tvalid``'s setup at SS reads
-87.53 ps (rise) and -82.10 ps (fall) in the model and in the timer alike, and every
other probed value agrees within 0.01 ps. The layout with the ECO is called l5e (l6
is the capped layout of run record Route 4), and its figures at sign-off are in the
run records of the whole runs made on it.

Consequence on layout l5
------------------------

The model errs on the safe side, by at most 20.5 ps of setup on one input at SS. The
views check stays failing on it, with its 5 ps tolerance unchanged, so ``make views`` and
``make signoff`` end with an error after the sign-off command's verdict. The integration
notes tell a chip team to time ``rpl_tvalid`` on the netlist with its SPEF where the
setup margin at that port matters.
