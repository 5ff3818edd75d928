Route 7
=======

Layout l8 is layout l7 with a buffer beside the pin of each input port whose routed
wire runs far into the block. Only the port-buffer stage (``flow/eco.tcl``) changed;
synthesis, floorplan, placement, clock tree and route are those of l7. ``make final gds
power_sources THREADS=4`` rebuilt everything from synthesis, and the route stage's DEF
had the same SHA-256 as l7's (``dce96b37f3a89d03...``), so the stage took the same
routed database.

Cause
-----

On l7 the views' model check failed at three inputs (run record Route 6). Timing one
input of the hand-off model and of the netlist under the mode's SDC at SS, in one
session each (``scripts/time_model.tcl`` with ``report_checks -from scan_in[13]``),
showed where the 8.1 ps came from. In the netlist the SDC's ``BUFx4_ASAP7_75t_L``
driver sees the port's routed wire, 150 um and 17.2 fF, as a resistive network, and the
wire then carries the edge to the first hold buffer. In the model the same driver sees
17.2 fF as one pin capacitance, so its delay and output slew are larger, and the
model's check table is read at that slew. The input's pin buffer from placement had been
taken away by timing repair, and hold repair's first buffer stood near the register.

The model's difference grew with the port's wire. On l7, over the three corners, setup
and hold (pin capacitance from the SS model):

.. list-table::
   :header-rows: 1

   * - Port
     - Wire
     - Pin capacitance in the model
     - Largest difference, model against netlist
   * - ``scan_in[13]``
     - 148.5 um
     - 17.2 fF
     - 8.1 ps
   * - ``axi_rdata[3]``
     - 91.9 um
     - 17.7 fF
     - 5.9 ps
   * - ``scan_in[4]``
     - 150.0 um
     - 15.7 fF
     - 5.8 ps
   * - The other 15 inputs with over 70 um
     - 73.8 to 124.7 um
     - 7.5 to 15.6 fF
     - 1.4 to 5.0 ps
   * - ``scan_in[3]``, ``axi_rvalid``, ``scan_in[5]``, ``rpl_tdata[25]``
     - 62.9 to 66.2 um
     - 5.6 to 9.8 fF
     - 1.0 to 1.7 ps
   * - Every other input
     - at most 56.8 um
     - at most 6.0 fF
     - at most 1.5 ps (``byt_tready``)

Change
------

The port-buffer stage puts a ``BUFx4_ASAP7_75t_L`` two microns inside the pin of each
input port, clocks aside, with more than a set length of routed wire, drives the
port's loads from it, and routes the two nets again incrementally with every other cell
locked. Two bounds were tried, each judged by a sign-off trial, ``signoff run
signoff/cdfa.toml -j 8 --only slack,electrical``, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - l7
     - 60 um (22 ports)
     - l8, 70 um (18 ports)
   * - Sign-off setup, func SS
     - +7.2 ps (``axi_wready``)
     - +5.5 ps (``axi_rvalid`` to ``u_axi_manager.axi_rready``)
     - +7.18 ps (``axi_wready``)
   * - Sign-off hold, func FF
     - +2.7 ps
     - +2.72 ps
     - +2.72 ps
   * - Electrical
     - 13 of 13
     - 13 of 13
     - 13 of 13
   * - Views' model check, largest difference
     - 8.1 ps, 12 faults
     - 1.7 ps, passed
     - 1.7 ps (``scan_out[15]``, ``rpl_tdata[25]``), passed
   * - Detailed-routing violations after the stage
     - 0
     - 0
     - 0

At 60 um the buffer at ``axi_rvalid`` (65 um of wire) added a stage to the path that
became the block's worst, so the bound is 70 um, where the inputs left out differed
from the model by at most 1.7 ps on l7. The 18 buffered inputs are ``axi_rdata[3]``,
``[25]``, ``[27]`` and ``[30]``, ``rpl_tdata[52]`` to ``[54]``, ``rpl_tkeep[4]`` and ten
scan inputs (``scan_in[0]`` to ``[2]``, ``[4]``, ``[6]``, ``[7]`` and ``[11]`` to
``[14]``). On l8 every input that the block uses drives one cell over at most 67 um of
wire. The design area is 89,172 um2 (l7 89,170).

``make views`` on l8 passed its checks. Its port timing with the layout tool's
extraction is that of l7 to 0.1 ps: input setup -0.1 ps at SS (``axi_wready``), output
hold +7.2 ps at FF.

Sign-off 9 reads the same ``axi_wready`` path at +7.18 ps. Sign-off extracts and times
with OpenROAD, the views with the layout tool. The path was reported by
``report_checks -format full_clock_expanded`` in a session of the layout tool on the final
database at SS, once with an extraction made as the views make theirs and once with
sign-off 9's SPEF, under the mode's SDC (a scratch script, not kept in the tree):

.. list-table::
   :header-rows: 1

   * - Point
     - Views' SPEF, layout tool's timer
     - Sign-off's SPEF, layout tool's timer
     - Sign-off (its SPEF and timer)
   * - Reference register's clock arrival
     - 467.4 ps
     - 478.0 ps
     - 478.0 ps
   * - Data arrival at the skid register
     - 1321.4 ps
     - 1329.6 ps
     - 1321.1 ps
   * - Stage of ``_163176_`` (``AO33x2``, after a buffer with 24 loads)
     - 66.6 ps
     - 65.8 ps
     - 57.6 ps
   * - Capture register's clock arrival
     - 1368.8 ps
     - 1376.2 ps
     - 1376.1 ps
   * - Slack
     - -0.13 ps
     - -1.22 ps
     - +7.18 ps

The clock arrivals follow the extraction, and most of the rest is one stage's delay in
the two timers. Which of the two timers is closer to the cells' behaviour was not
judged. The project's own checks passed on the build of the 60 um bound
(``make -k check check-vt check-grid check-gds check-chains check-clocks xcheck
equiv-final scan_sim THREADS=4``); on l8 they ran in sign-off 9.
