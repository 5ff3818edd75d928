# slow and fast corners, as in the route stage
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

read_db $build/route/cdfa.odb
set ::clock_tree_built 1
read_sdc $env(CDFA_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/eco $build/reports

# Output ports whose net also feeds logic inside the block get a buffer of their own. Without it the load
# outside sets the slew inside, and the block's timing model, which loads its outputs harder than the SDC
# does, overstates the setup of inputs whose paths meet such a net (rpl_tvalid through rpl_tready).
set block [ord::get_db_block]
set shared {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { lappend shared [$bterm getName] }
}
puts "output ports that share their net with logic: [llength $shared]"

# Timing repair removes buffers, port buffers among them, and can leave a gate driving an output port.
# Sign-off wants a buffer or an inverter at every port that switches, so such a port gets one too.
set gated {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $shared [$bterm getName]] >= 0} { continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB|DFF|SDF)} [$master getName]]} {
            lappend gated [$bterm getName]
        }
    }
}
puts "output ports driven by a gate: [llength $gated] ([join $gated])"
set shared [concat $shared $gated]

# only the new buffers may move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set touched {}
foreach name $shared {
    set port [get_ports $name]
    set old_net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port -buffer_name port_buffer \
                    -net_name port_net]
    set new_net [[$block findBTerm $name] getNet]
    lappend touched $old_net $new_net
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# the old wires end at the port pins
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Input ports whose wire runs far into the block, since timing repair took their pin buffers away, get a buffer
# beside the pin. The block's timing model loads such a port with the wire's whole capacitance at the pin, which
# overstates the outside driver's delay against the routed wire (8.1 ps at scan_in[13], 150 um of wire, on
# layout l7). With the buffer the outside driver sees one short wire, and the long one lies inside the model.
# On l7 the inputs with 60 to 70 um of wire differed by at most 1.7 ps, and a buffer at axi_rvalid (65 um) took
# its setup at SS from at least 7.2 ps to 5.5 ps in sign-off, so the bound is 70 um.
set far_input_um 70
set dbu [$block getDefUnits]
set die [$block getDieArea]
set clock_ports {clk pclk}
set far {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} { continue }
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] <= $far_input_um * $dbu} { continue }
    lappend far [$bterm getName]
}
puts "input ports with over $far_input_um um of wire: [llength $far] ([join $far])"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set touched {}
foreach name $far {
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    set loads {}
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins [$iterm getName]] }
    }
    # two microns inside the die from the middle of the pin, on the side that the pin lies on
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set step [expr {2.0 * $dbu}]
    set sides [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
    switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set x [expr {$x + $step}] }
        1 { set x [expr {$x - $step}] }
        2 { set y [expr {$y + $step}] }
        3 { set y [expr {$y - $step}] }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name port_in_buffer -net_name port_in_net
    lappend touched $old_net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set route_args [list -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_args
check_placement

write_db $build/eco/cdfa.odb
write_def $build/eco/cdfa.def

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set report $build/reports/eco.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach name [concat $shared $far] {
    report_checks -through [get_ports $name] -path_delay max -digits 1 -format end >> $report
}
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
