set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]

# scan_en and test_mode select the mode and are held for the whole of it
set_case_analysis $test_value [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so its arcs carry twice the cells' margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# token and replay streams
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {tok_tvalid tok_tdata[*] tok_tkeep[*] tok_tlast tok_tuser rpl_tvalid rpl_tdata[*] rpl_tkeep[*] rpl_tlast}]
set stream_outputs [get_ports {tok_tready rpl_tready}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# byte stream
set byte_inputs [get_ports byt_tready]
set byte_outputs [get_ports {byt_tvalid byt_tdata[*] byt_tkeep[*] byt_tlast byt_tdest byt_tuser[*]}]
set_input_delay {*}$clk_outside -max $byte_budget $byte_inputs
set_input_delay {*}$clk_outside -min 0 $byte_inputs
set_output_delay {*}$clk_outside -max $byte_budget $byte_outputs
set_output_delay {*}$clk_outside -min 0 $byte_outputs

# context memory
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$clk_outside -max $axi_budget $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max $axi_budget $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# scan chains, at half the core period; chain 15 holds the pclk flops, so its ports
# are timed against pclk and never form a path between the clocks
set scan_budget [expr {$clk_period / 2}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $scan_budget $core_scan_in
set_input_delay {*}$clk_outside -min 0 $core_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out

# register port
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

set pclk_scan_budget [expr {$pclk_period / 2}]
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets: both reach only reset synchronizers, so the path is bounded to
# the faster clock's period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]

# the reset pins are sampled by synchronizers at any time, so they carry no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings from pclk pass through two-flop synchronizers or are held data qualified by
# a synchronized handshake, so they are bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]

# crossings to pclk are built alike and bounded alike
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]

# a crossing has no phase relation to check for hold, from pclk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# nor to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
