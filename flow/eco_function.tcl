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

# the routed database of the frozen design
read_db $env(CDFA_ECO_START)
set ::clock_tree_built 1
read_sdc $env(CDFA_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal M2-M7 -clock M4-M7

set eco_build $env(CDFA_ECO_BUILD)
file mkdir $eco_build/layout $eco_build/reports
set block [ord::get_db_block]
set db [ord::get_db]

# names from the netlist lose the escapes that the database keeps on brackets
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} { error "no [string tolower $kind] $name in the database" }
    return $object
}

# edits from the patch script
set added {}
set touched {}
set removed_cells {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name ($master)" }
    foreach {pin net} $pins {
        set net [find_object Net $net]
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    lappend ::added $inst
}
proc eco_connect {name pin net} {
    set iterm [[find_object Inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    set net [find_object Net $net]
    $iterm connect $net
    lappend ::touched $net
}
proc eco_remove {name} {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend ::touched $net }
    }
    lappend ::removed_cells $name
    odb::dbInst_destroy $inst
}

global_route -start_incremental
source $env(CDFA_ECO_EDITS)
puts "eco: [llength $added] cells added, [llength $removed_cells] removed"

# a net that the removed cells alone used goes too
set touched_nets {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend touched_nets $net
    }
}
puts "eco: [llength $touched_nets] nets touched by the edits"

# Each new cell starts at the centre of the placed cells it connects to, new cells joining once they are
# placed. Fill within 6 um of that point is taken out, so that legalisation finds room beside it, and every
# other cell is locked.
set fillers {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
             DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
             FILLERxp5_ASAP7_75t_SL}
set reach [ord::microns_to_dbu 6.0]
set windows {}
set unplaced $added
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [lsearch -exact $unplaced $other_inst] >= 0} { continue }
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    if {[llength $waiting] == [llength $unplaced]} { error "new cells connect to no placed cell: [llength $waiting]" }
    set unplaced $waiting
}
set fill_removed {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fillers [[$inst getMaster] getName]] < 0} { continue }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend fill_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco: [llength $fill_removed] fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
write_db $eco_build/layout/place.odb

# new and changed nets are routed again, the rest keeps its wires
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set route_args [list -output_drc $eco_build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_args
write_db $eco_build/layout/route.odb

# fill back into the gaps, and supplies
filler_placement $fillers
check_placement
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

file mkdir $eco_build/final
write_db $eco_build/final/cdfa.odb
write_def $eco_build/final/cdfa.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $eco_build/final/cdfa.v

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set report $eco_build/reports/eco.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach inst $added {
    report_checks -through [get_pins -of_objects [get_cells [$inst getName]]] -path_delay max -digits 1 \
        -format end >> $report
    report_checks -through [get_pins -of_objects [get_cells [$inst getName]]] -path_delay min -digits 1 \
        -format end >> $report
}
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
