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

# trunk, spines and taps
# Each tier of a channel, and each band segment, has a register tap and a gate tap on the
# spine. The L1 channel stands over the keep-out, so its mouth takes the east trunk over
# the tier-1 macros beside the L0 channel.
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
set band_stores {}
dict for {store edges} $channels {
    set center [expr {([dict get $edges west] + [dict get $edges east]) / 2.0 / $dbu}]
    lappend channel_centers [list $store $center]
    if {$center <= $keep_x1} { lappend band_stores $store }
}

# root and trunk buffers
set pin_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set west_centers [lmap entry $channel_centers { expr {[lindex $entry 1] < $pin_x ? [lindex $entry 1] : [continue]} }]
set east_centers [lmap entry $channel_centers { expr {[lindex $entry 1] >= $pin_x && [lindex $entry 1] < $keep_x1 ? [lindex $entry 1] : [continue]} }]
set band_y [expr {$tier_bottom / 2.0}]
set root_net [clock_buffer clk_root BUFx16f_ASAP7_75t_L $pin_x 4.0 $clock_net]
set west_net [clock_buffer clk_trunk_west BUFx16f_ASAP7_75t_L \
    [expr {[tcl::mathop::+ {*}$west_centers] / [llength $west_centers]}] $band_y $root_net]
set east_net [clock_buffer clk_trunk_east BUFx16f_ASAP7_75t_L \
    [expr {[tcl::mathop::+ {*}$east_centers] / [llength $east_centers]}] $band_y $root_net]

set spines {}
set tap_nets {}
set gate_tap_nets {}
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
        dict set gate_tap_nets $store,$tier [clock_buffer clk_gtap_${store}_$tier BUFx12_ASAP7_75t_L \
            [expr {$center + 1.0}] [expr {$tap_y + 1.0}] $spine]
    }
    if {!$over_keepout} {
        dict set tap_nets $store,band [clock_buffer clk_tap_${store}_band BUFx12_ASAP7_75t_L $mouth_x $band_y $spine]
        dict set gate_tap_nets $store,band [clock_buffer clk_gtap_${store}_band BUFx12_ASAP7_75t_L \
            [expr {$mouth_x + 1.0}] [expr {$band_y + 1.0}] $spine]
    }
}

# registers to their taps
proc region_key {x y} {
    global channel_centers tier_bottom tier_pitch band_stores
    set best ""
    set best_distance 1e9
    foreach entry $channel_centers {
        lassign $entry store center
        if {$y < $tier_bottom && $store ni $band_stores} continue
        if {abs($center - $x) < $best_distance} {
            set best $store
            set best_distance [expr {abs($center - $x)}]
        }
    }
    if {$y < $tier_bottom} { return $best,band }
    return $best,[expr {min(2, int(($y - $tier_bottom) / $tier_pitch))}]
}
proc iterm_key {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [region_key [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set gates {}
foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } else {
        $iterm connect [dict get $tap_nets [iterm_key $iterm]]
    }
}

# A clock gate gets a copy for each tap region that its registers reach, placed among
# them and fed from that region's gate tap. A lane way's registers span two channels and
# most of the tiers, and one gate's tree across them took 250 ps.
set copies 0
foreach gate $gates {
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend groups [iterm_key $iterm] $iterm
    }
    if {![dict size $groups]} {
        lassign [$gate getLocation] x y
        [$gate findITerm CLK] connect [dict get $gate_tap_nets [region_key [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        continue
    }
    set order [lsort -decreasing -integer -index 1 [lmap {key members} $groups { list $key [llength $members] }]]
    foreach entry $order {
        lassign $entry key count
        set members [dict get $groups $key]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {$entry eq [lindex $order 0]} {
            $gate setLocation $x $y
            [$gate findITerm CLK] connect [dict get $gate_tap_nets $key]
            continue
        }
        set name "[$gate getName]_[string map {, _} $key]"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
        }
        [$copy findITerm CLK] connect [dict get $gate_tap_nets $key]
        set output [odb::dbNet_create $block ${name}_gclk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $output
        }
        incr copies
    }
}
puts "cts: [llength $gates] clock gates, $copies copies"
detailed_placement

# Trees are built from the leaves up, so that each pass sees the delay behind its sinks.
set leaf_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]
set spine_nets [lmap net [concat [dict values $spines] [dict values $gate_tap_nets]] { $net getName }]
set trunk_nets [lmap net [list $root_net $west_net $east_net] { $net getName }]
puts "cts: [dict size $tap_nets] taps, [dict size $gate_tap_nets] gate taps, [llength $leaf_nets] leaf nets"

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach nets [list $leaf_nets $spine_nets $trunk_nets] {
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets $nets -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
        {*}$cts_args -apply_ndr none
}

# Early taps get up to four BUFx4 stages at their input. The count is chosen against
# both corners at once, because wire delay does not scale between them.
set_propagated_clock [all_clocks]
proc register_means {pin} {
    set slow {}
    set fast {}
    foreach sink [get_fanout -from $pin -endpoints_only] {
        if {![get_property $sink is_register_clock]} continue
        lappend slow [get_property $sink arrival_max_rise]
        lappend fast [get_property $sink arrival_min_rise]
    }
    if {![llength $slow]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}
proc delay_stages {block} {
    return [lmap inst [$block getInsts] { expr {[string match clk_delay* [$inst getName]] ? $inst : [continue]} }]
}
set delay_cell BUFx4_ASAP7_75t_L
set stage_slow 27.0
set stage_fast 14.0
set max_stages 4
set stages_at {}
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set branches {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clk_tap_* $name] && ![string match clk_gtap_* $name]} continue
        set means [register_means [get_pins $name/Y]]
        if {[llength $means]} { lappend branches [list $inst {*}$means] }
    }
    if {$round == 0} {
        set target_slow [tcl::mathfunc::max {*}[lmap entry $branches { lindex $entry 1 }]]
        set target_fast [tcl::mathfunc::max {*}[lmap entry $branches { lindex $entry 2 }]]
    }
    set added 0
    foreach entry $branches {
        lassign $entry inst slow fast
        set gap_slow [expr {$target_slow - $slow}]
        set gap_fast [expr {$target_fast - $fast}]
        set done [expr {[dict exists $stages_at [$inst getName]] ? [dict get $stages_at [$inst getName]] : 0}]
        set best 0
        set best_error [expr {max(abs($gap_slow), abs($gap_fast))}]
        for {set stages 1} {$stages <= $max_stages - $done} {incr stages} {
            set error [expr {max(abs($gap_slow - $stages * $stage_slow), abs($gap_fast - $stages * $stage_fast))}]
            if {$error < $best_error} {
                set best $stages
                set best_error $error
            }
        }
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $best} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$inst getName]/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_delay -net_name clk_delay_net
        }
        dict incr stages_at [$inst getName] $best
        incr added $best
    }
    if {$added == 0} break

    # stage delay as placed
    estimate_parasitics -placement
    set delays_slow {}
    set delays_fast {}
    foreach inst [delay_stages $block] {
        set name [$inst getName]
        lappend delays_slow [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        lappend delays_fast [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    }
    set stage_slow [expr {[tcl::mathop::+ {*}$delays_slow] / [llength $delays_slow]}]
    set stage_fast [expr {[tcl::mathop::+ {*}$delays_fast] / [llength $delays_fast]}]
    puts [format "cts: round %d, target %.1f / %.1f ps, %d delay stages of %.1f / %.1f ps" \
        $round $target_slow $target_fast $added $stage_slow $stage_fast]
}
foreach inst [delay_stages $block] {
    [[$inst findITerm Y] getNet] setSigType CLOCK
}
detailed_placement
report_clock_latency -digits 1

# arrival summaries, late at slow and early at fast
proc summary {label values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%s: %d pins, min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $label [llength $values] $low $mean $high [expr {$high - $low}]]
}
proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne "" && [get_property $pin is_register_clock]} { lappend pins $pin }
    }
    return $pins
}
proc arrival_lines {label pins} {
    set lines {}
    lappend lines [summary "$label slow" [lmap pin $pins { get_property $pin arrival_max_rise }]]
    lappend lines [summary "$label fast" [lmap pin $pins { get_property $pin arrival_min_rise }]]
    return $lines
}
proc clk_registers {} {
    set pins {}
    foreach pin [get_fanout -from [get_ports clk] -endpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[string match */clk [get_full_name $pin]]} continue
        lappend pins $pin
    }
    return $pins
}
# Each macro goes back on the register tree through a buffer of its own, which takes
# the net above the nearest leaf buffer that comes closest to 50 ps before that leaf's
# registers at both corners. That covers the macros' input hold without delay cells.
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
    set slow {}
    set fast {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf_name/Y]] -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            lappend slow [get_property $pin arrival_max_rise]
            lappend fast [get_property $pin arrival_min_rise]
        }
    }
    if {![llength $slow]} { return {0 0} }
    return [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [arrival_lines "balanced clk registers" [clk_registers]] { puts "cts: $line" }
set leaves [clock_leaves $block]
puts "cts: [llength $leaves] leaf buffers drive registers"
set macro_feeds {}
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
    set name clk_macro_[llength $macro_feeds]
    $clock_pin connect [clock_buffer $name BUFx12_ASAP7_75t_L [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
        [[$best findITerm A] getNet]]
    lappend macro_feeds [list $clock_pin [$block findInst $name] $best]
}
detailed_placement
estimate_parasitics -placement

# Each buffer then takes the ungated clock buffer within 60 um of its macro whose output,
# with the buffer's own delay, comes closest to 50 ps before the registers that drive the
# macro at both corners. It stands beside that driver, so that the tree net sees only a
# stub. The delay changes as the buffer moves, hence two rounds.
proc macro_drivers {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    return [clock_pins [get_cells -quiet -of_objects [get_pins -quiet [get_fanin -to $inputs -startpoints_only]]]]
}
set feeders {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_macro_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated_leaf $inst]} continue
    lappend feeders $inst
}
set macro_lead 50.0
set macro_reach [to_dbu 60.0]
set references {}
foreach entry $macro_feeds {
    lassign $entry clock_pin buffer leaf
    set drivers [macro_drivers [[$clock_pin getInst] getName]]
    if {![llength $drivers]} { set drivers [get_pins -of_objects [get_nets -of_objects [get_pins [$leaf getName]/Y]] -filter "direction==input"] }
    set slow [lmap pin $drivers { get_property $pin arrival_max_rise }]
    set fast [lmap pin $drivers { get_property $pin arrival_min_rise }]
    lappend references [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}
for {set round 0} {$round < 2} {incr round} {
    foreach entry $macro_feeds reference $references {
        lassign $entry clock_pin buffer leaf
        lassign $reference register_slow register_fast
        set macro_pin [get_pins [[$clock_pin getInst] getName]/clk]
        set parent [get_pins [[[[[$buffer findITerm A] getNet] getFirstOutput] getInst] getName]/Y]
        set offset_slow [expr {[get_property $macro_pin arrival_max_rise] - [get_property $parent arrival_max_rise]}]
        set offset_fast [expr {[get_property $macro_pin arrival_min_rise] - [get_property $parent arrival_min_rise]}]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set chosen ""
        set chosen_error 1e9
        foreach feeder $feeders {
            lassign [$feeder getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $macro_reach} continue
            set output [get_pins [$feeder getName]/Y]
            set error [expr {max(abs($register_slow - [get_property $output arrival_max_rise] - $offset_slow - $macro_lead), \
                                 abs($register_fast - [get_property $output arrival_min_rise] - $offset_fast - $macro_lead))}]
            if {$error < $chosen_error} {
                set chosen $feeder
                set chosen_error $error
            }
        }
        if {$chosen ne ""} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$chosen findITerm Y] getNet]
            $buffer setLocation {*}[$chosen getLocation]
        }
    }
    detailed_placement
    estimate_parasitics -placement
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

# tree report before repair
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
proc tree_report {stage} {
    set lines {}
    foreach line [arrival_lines "$stage clk registers" [clk_registers]] { lappend lines $line }
    set port_pins {}
    set pclk_pins {}
    foreach pin [clock_pins [concat [port_registers in] [port_registers out]]] {
        if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "pclk"} {
            lappend pclk_pins $pin
        } else {
            lappend port_pins $pin
        }
    }
    foreach line [arrival_lines "$stage clk port registers" $port_pins] { lappend lines $line }
    foreach line [arrival_lines "$stage pclk port registers" $pclk_pins] { lappend lines $line }
    return $lines
}
proc macro_leads {block} {
    set leads {}
    set leads_lines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
        set drivers [clock_pins [get_cells -quiet -of_objects [get_pins -quiet [get_fanin -to $inputs -startpoints_only]]]]
        if {![llength $drivers]} continue
        set clock_pin [get_pins $name/clk]
        set line $name
        foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
            set macro [get_property $clock_pin $property]
            set arrivals [lmap pin $drivers { get_property $pin $property }]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            append line [format " %s %.1f mean_lead %.1f min_lead %.1f" $corner $macro \
                [expr {$mean - $macro}] [expr {[tcl::mathfunc::min {*}$arrivals] - $macro}]]
            dict lappend leads $corner [expr {$mean - $macro}]
        }
        lappend leads_lines $line
    }
    return [list $leads $leads_lines]
}
proc clock_pin_slew {block} {
    set worst 0.0
    set worst_pin ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            if {[catch {get_property $pin slew_max} slew]} { return "largest clock pin slew not read: $slew" }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [format "largest clock pin slew at slow %.1f ps at %s" $worst $worst_pin]
}
proc longest_delay_chain {block} {
    set longest 0
    foreach inst [$block getInsts] {
        if {![string match clk_delay* [$inst getName]]} continue
        set length 1
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && $driver ne "" && [string match clk_delay* [[$driver getInst] getName]]} {
            incr length
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set longest [expr {max($longest, $length)}]
    }
    return $longest
}

set summary_lines [tree_report tree]
lassign [macro_leads $block] leads macro_lines
foreach corner {slow fast} {
    lappend summary_lines [summary "tree macro lead $corner" [dict get $leads $corner]]
}
lappend summary_lines [format "tree delay stages %d, longest chain %d, clock gate copies %d, macro buffers %d" \
    [llength [delay_stages $block]] [longest_delay_chain $block] $copies [llength $macro_feeds]]
lappend summary_lines "tree [clock_pin_slew $block]"
foreach line $summary_lines { puts "cts: $line" }
set macro_report [open $build/reports/cts_macros.rpt w]
puts $macro_report "macro, then at each corner: clock arrival, mean and least lead of the driving registers (ps)"
foreach line $macro_lines { puts $macro_report $line }
close $macro_report

# repair both corners, then legalize
repair_design
repair_timing -setup -setup_margin 10
# The kit's hold cells are barred elsewhere for their weak drive. Hold repair may use
# them, since each gives several buffers' delay.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts/cdfa.odb
write_def $build/cts/cdfa.def

set hold_buffers [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]]
foreach line [tree_report repaired] { lappend summary_lines $line }
lappend summary_lines "repaired hold buffers $hold_buffers"
lappend summary_lines "repaired [clock_pin_slew $block]"
set summary [open $report w]
foreach line $summary_lines {
    puts "cts: $line"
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
