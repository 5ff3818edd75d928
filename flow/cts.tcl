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

source $env(CDFA_PLAN)
read_db $build/scan/cdfa.odb
read_sdc $env(CDFA_SDC)
source flow/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report $build/reports/cts.rpt
file mkdir $build/cts $build/reports

# the macros leave the clock net while the tree is built, or the builder gives them a
# tree of their own that arrives well before the registers that drive them
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$inst findITerm clk]
    lappend macro_pins $clock_pin
    $clock_pin disconnect
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# trunk and spines: a root at the clk pin, a west and an east trunk buffer in the south
# band, and at the mouth of each channel a buffer that drives one tap for each tier up the
# channel and one tap for the band below it. The L1 channel stands over the keep-out, so its
# mouth takes the east trunk over the tier-1 macros beside the L0 channel.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# channels and tiers from the macros
set channels {}
set tier_bottom 1e9
set tier_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {u_store_([a-z0-9]+)} [$inst getName] -> store
    set box [$inst getBBox]
    set tier_bottom [expr {min($tier_bottom, [$box yMin])}]
    set tier_top [expr {max($tier_top, [$box yMax])}]
    if {[$inst getOrient] eq "MY"} {
        dict set channels $store west [$box xMax]
    } else {
        dict set channels $store east [$box xMin]
    }
}
set tier_bottom [expr {$tier_bottom / double($dbu)}]
set tier_pitch [expr {($tier_top / double($dbu) - $tier_bottom) / 3.0}]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }
foreach iterm $sinks { $iterm disconnect }

set channel_centers {}
dict for {store edges} $channels {
    set center [expr {([dict get $edges west] + [dict get $edges east]) / 2.0 / $dbu}]
    lappend channel_centers [list $store $center]
}

# the root stands at the clk pin, and each trunk buffer at the middle of the channels on its side
set pin_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set west_centers [lmap entry $channel_centers { expr {[lindex $entry 1] < $pin_x ? [lindex $entry 1] : [continue]} }]
set east_centers [lmap entry $channel_centers { expr {[lindex $entry 1] >= $pin_x && [lindex $entry 1] < $keep_x1 ? [lindex $entry 1] : [continue]} }]
set band_y [expr {$tier_bottom / 2.0}]
set root_net [clock_buffer clk_root BUFx16f_ASAP7_75t_L $pin_x 4.0 $clock_net]
set west_net [clock_buffer clk_trunk_west BUFx16f_ASAP7_75t_L \
    [expr {[tcl::mathop::+ {*}$west_centers] / [llength $west_centers]}] $band_y $root_net]
set east_net [clock_buffer clk_trunk_east BUFx16f_ASAP7_75t_L \
    [expr {[tcl::mathop::+ {*}$east_centers] / [llength $east_centers]}] $band_y $root_net]

set tap_nets {}
foreach entry $channel_centers {
    lassign $entry store center
    set trunk [expr {$center < $pin_x ? $west_net : $east_net}]
    set over_keepout [expr {$center > $keep_x1}]
    set mouth_y [expr {$over_keepout ? $tier_bottom + 2.0 : $tier_bottom - 4.0}]
    set mouth_x [expr {$over_keepout || $center < $keep_x1 - 8.0 ? $center : $keep_x1 - 8.0}]
    set spine [clock_buffer clk_mouth_$store BUFx12_ASAP7_75t_L $mouth_x $mouth_y $trunk]
    dict set spines $store $spine
    for {set tier 0} {$tier < 3} {incr tier} {
        set tap_y [expr {$tier_bottom + ($tier + 0.5) * $tier_pitch}]
        dict set tap_nets $store,$tier [clock_buffer clk_tap_${store}_$tier BUFx12_ASAP7_75t_L $center $tap_y $spine]
    }
    if {!$over_keepout} {
        dict set tap_nets $store,band [clock_buffer clk_tap_${store}_band BUFx12_ASAP7_75t_L $mouth_x $band_y $spine]
    }
}

# each register and clock gate goes to the tap of its channel and tier, or of its band segment
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    set best_distance 1e9
    foreach entry $channel_centers {
        lassign $entry store center
        if {$y < $tier_bottom && ![dict exists $tap_nets $store,band]} continue
        if {abs($center - $x) < $best_distance} {
            set best $store
            set best_distance [expr {abs($center - $x)}]
        }
    }
    if {$y < $tier_bottom} {
        set key $best,band
    } else {
        set key $best,[expr {min(2, int(($y - $tier_bottom) / $tier_pitch))}]
    }

    # a clock gate takes the spine itself, a level above the taps, because the gate stands
    # in for the tap buffer on its branch
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect [dict get $spines $best]
    } else {
        $iterm connect [dict get $tap_nets $key]
    }
}
detailed_placement

# trees below the taps and the clock gates, and the small pclk tree
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
puts "cts: [dict size $tap_nets] taps under the trunk, [llength $tree_nets] nets get trees"

estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -max_sink_slew 75 -max_skew 30 -apply_ndr none

# balance: each branch root (a tap or a clock gate) that is early gets delay buffers at its
# input, until its registers' mean arrival comes within a few picoseconds of the latest branch
set_propagated_clock [all_clocks]
proc branch_roots {block} {
    set roots {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_tap_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
            lappend roots [list $name $input $output]
        }
    }
    return $roots
}
proc branch_arrival {name output} {
    set arrivals {}
    foreach pin [get_fanout -from [get_pins $name/$output] -endpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} { return "" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set delay_cell BUFx2_ASAP7_75t_L
set step 18.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach root [branch_roots $block] {
        lassign $root name input output
        set arrival [branch_arrival $name $output]
        if {$arrival ne ""} { lappend arrivals [list $name $input $arrival] }
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]]
    set added 0
    foreach entry $arrivals {
        lassign $entry name input arrival
        set count [expr {int(($latest - $arrival) / $step)}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/$input] \
                -buffer_name clk_delay -net_name clk_delay_net
            incr added
        }
    }
    puts [format "cts: round %d, latest branch %.1f ps, %d delay buffers" $round $latest $added]
    if {$added == 0} break
}
foreach inst [$block getInsts] {
    if {[string match clk_delay* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}
detailed_placement
report_clock_latency -digits 1

# macros back on the register tree: each takes the net above the leaf buffer nearest to it
# whose arrival comes closest to 50 ps before that leaf's registers, to cover the macros'
# input hold without delay cells
proc ungated_leaf {inst} {
    # a macro may only join a leaf whose tree reaches the clk port without a clock
    # gate, or it would see edges only while that gate's enable is high
    set net [[$inst findITerm A] getNet]
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "clk"} { return 1 }
            }
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {![ungated_leaf $inst]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}
proc leaf_register_arrival {leaf_name} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf_name/Y]] -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} { return 0 }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set macro_lead 50.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [clock_leaves $block]
puts "cts: [llength $leaves] leaf buffers drive registers"
set macro_parents {}
foreach clock_pin $macro_pins {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set target [expr {[leaf_register_arrival [$best getName]] - $macro_lead}]
    set chosen [[$best findITerm A] getNet]
    set chosen_error 1e9
    set driver [$chosen getFirstOutput]
    while {$driver ne "NULL" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [$driver getNet]
        set error [expr {abs([get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] - $target)}]
        if {$error < $chosen_error} {
            set chosen $net
            set chosen_error $error
        }
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    $clock_pin connect $chosen
    lappend macro_parents [list [[$clock_pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# timing after the tree: port delays follow the mean register arrival
set ::clock_tree_built 1
read_sdc $env(CDFA_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl

# scan_en and test_mode are left free, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# arrival of macro clock pins against the registers on the same leaf
set macro_report [open $build/reports/cts_macros.rpt w]
puts $macro_report "macro  leaf  distance_um  macro_arrival_ps  register_arrival_ps  lead_ps"
foreach entry $macro_parents {
    lassign $entry macro leaf distance
    set macro_arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    set register_arrival [leaf_register_arrival $leaf]
    puts $macro_report [format "%s %s %.1f %.1f %.1f %.1f" $macro $leaf $distance $macro_arrival $register_arrival \
        [expr {$register_arrival - $macro_arrival}]]
}
close $macro_report

# repair both corners, then legalize
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts/cdfa.odb
write_def $build/cts/cdfa.def

# insertion and skew at the port registers
proc port_registers {direction} {
    set skip {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
    set ports {}
    foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        set name [get_full_name $port]
        set listed 0
        foreach pattern $skip { if {[string match $pattern $name]} { set listed 1 } }
        if {!$listed} { lappend ports $port }
    }
    if {$direction eq "in"} {
        set pins [get_fanout -from $ports -endpoints_only]
    } else {
        set pins [get_fanin -to $ports -startpoints_only]
    }
    return [get_cells -quiet -of_objects [get_pins -quiet $pins]]
}
proc arrival_spread {cells} {
    set arrivals [dict create]
    foreach cell $cells {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} continue
        set clock [lindex [get_property $clock_pin clocks] 0]
        if {$clock eq ""} continue
        dict lappend arrivals [get_full_name $clock] [get_property $clock_pin arrival_max_rise]
    }
    return $arrivals
}
set port_cells [concat [port_registers in] [port_registers out]]
set summary [open $report w]
dict for {clock arrivals} [arrival_spread $port_cells] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "cts: %s port registers %d, insertion mean %.1f ps, from %.1f to %.1f, skew to mean %.1f / %.1f ps" \
        $clock [llength $arrivals] $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
    puts $line
    puts $summary $line
}
close $summary
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
