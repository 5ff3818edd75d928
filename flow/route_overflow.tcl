# global route of a saved layout with the route stage's layers and adjustment, for its overflow alone;
# nothing is written back
source flow/setup.tcl
read_db $env(CDFA_DB)
read_sdc $env(CDFA_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl

# the routed wires are dropped in memory, since global route leaves wired nets alone
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $env(CDFA_REPORT) -verbose
