# slow and fast corners: the common setup reads the slow Liberty, which goes to the slow corner
define_corners slow fast
rename read_liberty read_liberty_any
proc read_liberty {file} { read_liberty_any -corner slow $file }
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
                       SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
        read_liberty -corner fast $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty -corner fast $lib_dir/fakeram_256x128.lib

read_db $build/cts/cdfa.odb
set ::clock_tree_built 1
read_sdc $env(CDFA_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
file mkdir $build/route $build/reports

# global route, M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build/reports/global_route.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global routes, then route again where cells moved
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build/route/cdfa_global.odb

# detailed route, with the hook file's time limit if CDFA_ROUTE_SECONDS is set
set route_args [list -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
if {[llength [info procs route_limit_args]]} { lappend route_args {*}[route_limit_args] }
detailed_route {*}$route_args

# repair on extracted wires, a step of the hook file
if {[llength [info procs repair_after_route]]} { repair_after_route $route_args }
check_placement

write_db $build/route/cdfa.odb
write_def $build/route/cdfa.def

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set report $build/reports/route.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
