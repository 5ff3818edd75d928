source flow/setup.tcl
read_db $env(CDFA_DB)
set ::clock_tree_built 1
read_sdc $env(CDFA_SDC)
if {[info exists env(CDFA_CLOCK_EXTRA)] && $env(CDFA_CLOCK_EXTRA) ne ""} {
    source $env(CDFA_CLOCK_EXTRA)
}
# a database before the tree is read with ideal clocks
if {[info exists env(CDFA_IDEAL_CLOCKS)] && $env(CDFA_IDEAL_CLOCKS)} {
    unset_propagated_clock [all_clocks]
} else {
    set_propagated_clock [all_clocks]
}
source flow/rc.tcl
estimate_parasitics -placement

set interfaces {tok_ rpl_ byt_ axi_ apb_}
set logic_depth 24
set block [ord::get_db_block]

# the sign-off bar: 5% of the period or 30 ps, whichever is larger
set share 0.05
set least 30.0

# register clock pins by instance, their arrivals, and each clock's mean arrival over all its registers, macros aside
set clock_pin_of [dict create]
set clock_of [dict create]
set arrival_of [dict create]
set mean_of [dict create]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set head "($name ^) r "
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$db_inst getMaster] isBlock]} continue
        set inst [$db_inst getName]

        # The late rise is read from the timer's arrival report, because the pin's arrival property gives the
        # delay of the clock network alone and ignores ideal clocks and set_clock_latency.
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of $name at [get_full_name $pin]: $text"
        }
        dict set clock_pin_of $inst $pin
        dict set clock_of $inst $name
        dict set arrival_of $inst $late
        lappend arrivals $late
    }
    if {[llength $arrivals]} {
        dict set mean_of $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
}

# a register or macro ends the walk; any other cell is logic on the port path
proc is_stop {inst} {
    global clock_pin_of
    return [expr {[dict exists $clock_pin_of [$inst getName]] || [[$inst getMaster] isBlock]}]
}

# registers whose D the net reaches through combinational cells
proc registers_fed {net depth} {
    global clock_pin_of seen
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_stop $inst]} {
            if {[dict exists $clock_pin_of [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
            continue
        }
        if {$depth == 0 || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_fed [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# registers that drive the net through combinational cells
proc registers_driving {net depth} {
    global clock_pin_of seen
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_stop $inst]} {
            if {[dict exists $clock_pin_of [$inst getName]]} { lappend found [$inst getName] }
            continue
        }
        if {$depth == 0 || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend found {*}[registers_driving [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set report_file $env(CDFA_REPORT)
set report [open $report_file w]
puts $report [format "%-5s %-6s %5s %5s %9s %9s %9s %9s %9s %9s %9s  %s" \
    interface clock in out mean_ps min_ps max_ps clk_mean spread limit slew_ps verdict]
set misses 0
foreach prefix $interfaces {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match "${prefix}*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set seen [dict create]
            foreach inst [registers_fed [$bterm getNet] $logic_depth] {
                dict set registers $inst in
            }
        } else {
            set seen [dict create]
            foreach inst [registers_driving [$bterm getNet] $logic_depth] {
                if {![dict exists $registers $inst]} {
                    dict set registers $inst out
                } elseif {[dict get $registers $inst] eq "in"} {
                    dict set registers $inst both
                }
            }
        }
    }

    set by_clock [dict create]
    foreach inst [dict keys $registers] {
        dict lappend by_clock [dict get $clock_of $inst] $inst
    }
    if {![dict size $by_clock]} {
        puts $report [format "%-5s %-6s %5d %5d %9s %9s %9s %9s %9s %9s %9s  %s" $prefix - 0 0 - - - - - - - MISS]
        incr misses
        continue
    }
    dict for {clock insts} $by_clock {
        set inputs_here 0
        set outputs_here 0
        foreach inst $insts {
            set side [dict get $registers $inst]
            if {$side ne "out"} { incr inputs_here }
            if {$side ne "in"} { incr outputs_here }
        }
        set arrivals {}
        set slew 0.0
        foreach inst $insts {
            lappend arrivals [dict get $arrival_of $inst]
            set slew [expr {max($slew, [get_property [dict get $clock_pin_of $inst] slew_max])}]
        }
        set clock_mean [dict get $mean_of $clock]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {max($high - $clock_mean, $clock_mean - $low)}]
        set limit [expr {max($share * [get_property [get_clocks $clock] period], $least)}]
        set verdict [expr {$spread <= $limit ? "ok" : "MISS"}]
        if {$verdict eq "MISS"} { incr misses }
        puts $report [format "%-5s %-6s %5d %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
            $prefix $clock $inputs_here $outputs_here [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            $low $high $clock_mean $spread $limit $slew $verdict]
    }
}
puts $report "port registers: the first and last registers on paths from and to the ports; slew at the session's corner"
puts $report "misses $misses"
close $report

set handle [open $report_file]
puts [read $handle]
close $handle
