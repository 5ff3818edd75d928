# The setup and hold margin of each probed input at the model's own first table point: both the input and the
# clock at 0 ps transition, in a session like the one that writes the model (netlist, SPEF and the model's SDC,
# no port drivers, scan_en and test_mode free), with the clock uncertainty taken out, so that a margin is the
# period less the setup slack, or the hold slack negated.
set views $env(CDFA_VIEWS)
set corner $env(CDFA_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $views/cdfa.v
link_design cdfa
read_spef $views/cdfa_$corner.spef

set ::clock_tree_built 1
read_sdc $env(CDFA_VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set clock [get_clocks clk]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_transition 0 [all_inputs]
set period [get_property $clock period]

set table [open $env(CDFA_REPORT) w]
foreach name $env(CDFA_PROBE_PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
        puts $table "miss no port $name"
        continue
    }
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        set setup [get_property [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0] slack]
        puts $table "margin $name $edge [expr {$period - $setup}] [expr {-$hold}]"
    }
}
close $table
