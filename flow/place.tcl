source flow/setup.tcl
read_db $build/grid/cdfa.odb
read_sdc $env(CDFA_SDC)
source flow/rc.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# every data input gets its own buffer at the pin
buffer_ports -inputs

# scan_en and the reset nets fan out to thousands of flops
repair_design

# placed timing is judged after setup repair with ideal clocks
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir $build/place $build/reports
write_db $build/place/cdfa.odb
write_def $build/place/cdfa.def

set report $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
