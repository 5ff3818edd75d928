source flow/setup.tcl
read_db $build/grid/cdfa.odb
read_sdc $env(CDFA_SDC)
source flow/rc.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal M2-M7 -clock M4-M7

# store channels at partial density
# The macro pins of a channel send several hundred nets up and down it, and other
# logic there crowds them onto M5 and M7 over the macros. Capped, that logic goes to
# the south band, whose six layers carry it east and west.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
}
set edges [lsort -integer [dict keys $columns]]
set channel_blockages {}
foreach west $edges east [lrange $edges 1 end] {
    if {$east eq ""} break
    set west_column [dict get $columns $west]
    set channel_x1 [lindex $west_column 0 0]
    if {$east - $channel_x1 < [ord::microns_to_dbu 5.0]} continue
    set y1 [tcl::mathfunc::min {*}[lmap box $west_column {lindex $box 1}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $west_column {lindex $box 2}]]
    lappend channel_blockages [create_blockage -region [list [ord::dbu_to_microns $channel_x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $east] [ord::dbu_to_microns $y2]] -max_density 25]
}

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# the caps steer the global placer alone, and the taps and end caps stand under them
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }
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
