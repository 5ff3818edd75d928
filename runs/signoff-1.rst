Sign-off 1
==========

The first whole run of the sign-off command (``signoff run signoff/cdfa.toml -j 4``) was
started on the layout of route 2, run 4: the final DEF and GDS of that run, the
synthesized netlist of the same RTL, and the configuration of commit ``6516419``. The
routed design holds about 200,000 cells and 290,000 fill cells, twice the size at which
a whole run is known to fit this machine. The run had not ended after 75 minutes, when
the session had to stop, so it has no verdict. The checks that ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 58 constant outputs not listed under [[allow]]
           fail unread_input: 62 unread inputs not listed under [[allow]]
   PASS  placement    4 of 4 items passed
   PASS  bench        14 of 14 items passed
   FAIL  crossings    7 of 9 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry:
                u_apb_reset.stage2 (pclk) to u_apb_regs.u_apb_reset_sync.stage1 (clk), ...
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   ERROR rtl          0 of 1 items passed
           read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: rtl/cdfa_pkg.sv:14: syntax error, unexpected TOK_CONSTVAL
   PASS  macros       7 of 7 items passed

The structure failures are the fixed AXI burst fields (length 15, size 5, INCR, all
byte strobes) and the reserved or unused input bits, which are by design; they are now
listed under ``[[allow]]`` with their reasons. The two crossings are each domain's
synchronized reset taken into the other domain's reset synchronizer; the configuration
now names them as reset crossings in place of an entry that matched nothing. The rtl
check could not read the RTL: one array is taken as a memory cell that the check cannot
model, and its fallback reader does not take the package's size casts. That stays open.

Later, after 74 minutes:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 32 pins over; worst clk_delay28213/A 0.4425 ns (at most 0.32)
           fail port_buffers: 52 ports meet logic with no buffer or pad between:
                apb_paddr[10], apb_paddr[11], apb_paddr[2], ... and 47 more
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.11837 ns, u_histogram.fill_valid to
                u_store_h1.g_macro[2].u_sram.u_macro/wd_in[91]; 3449 of 53124 endpoints miss
           fail hold/func/FF: -0.064154 ns, u_context_store.request_wdata[36] to
                u_store_c3.g_macro[3].u_sram.u_macro/wd_in[36]; 2361 of 53114 endpoints miss
   PASS  corners      11 of 11 items passed

The slew misses are on the inputs of the clock tree's own delay buffers, which the
branch balancing strings in series, and the port misses are inputs that reach logic
before their first register without a buffer. The timing reports by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, SS
     - -0.1184
     - -0.0689
   * - func, TT
     - +0.0712
     - -0.0618
   * - func, FF
     - +0.1431
     - -0.0642
   * - shift, SS
     - +4.4839
     - -0.0689

.. code-block:: text

   -0.1184 u_histogram.fill_valid -> u_store_h1.g_macro[2].u_sram.u_macro
   -0.1138 u_lane1.u_cache.look_row[1][0] -> u_lane1.u_cache.g_known[4].u_gate.u_icg
   hold, FF:
   -0.0642 u_context_store.request_wdata[36] -> u_store_c3.g_macro[3].u_sram.u_macro
   -0.0427 u_lane0.u_cache.g_way[1].slot[7][0] -> u_lane0.u_cache.g_way[0].slot[7][0]

Setup misses are the histogram's requests into the H1 macro pins through the store's
grant and the lane's lookahead into its row-bit clock gates, as in the flow's own
report. Hold misses are at the C3 macros' write data, whose clock arrives late against
the context store's registers, and between gated way clocks of the lanes. Not reached
before the stop: gatesim, routing, drc, power, ir, clocks, sdc, constrained, exceptions,
goals, mutants, faults and record.
