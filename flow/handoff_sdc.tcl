source flow/corner.tcl
set mode $env(CDFA_MODE)
set views $env(CDFA_VIEWS)
set checks $env(CDFA_VIEW_CHECKS)
file mkdir $views $checks

# extracted afresh, as the views are, and read back from a scratch file
read_db $build/final/cdfa.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $checks/own_${mode}_$corner.spef
read_spef $checks/own_${mode}_$corner.spef
file delete $checks/own_${mode}_$corner.spef

# the mode's own SDC, read as sign-off reads it once the tree is built
set ::clock_tree_built 1
read_sdc constraints/cdfa_$mode.sdc
set_propagated_clock [all_clocks]

# the block's own timing, port by port, for the comparison with the hand-off SDC
source scripts/port_slack.tcl
write_port_slack $checks/own_${mode}_$corner.ports

write_sdc $checks/own_${mode}_$corner.sdc

# Every port delay counts from a register clock pin near the mean arrival, which an integrator's session may not
# have. Each is rewritten against the clock port with that pin's arrival on the side that the check takes (late for
# an input's -max and an output's -min, early for the other two), added to an input delay and taken from an output
# delay. The numbers hold for this corner only.
set source [open $checks/own_${mode}_$corner.sdc]
set lines [split [read $source] "\n"]
close $source
set reference {-reference_pin \[get_pins \{([^\}]+)\}\] }
set resolved {}
set references {}
foreach line $lines {
    if {[regexp "^set_(input|output)_delay (\\S+) .*$reference" $line -> direction delay pin]} {
        set side [expr {[string match "* -max *" $line] ? "max" : ([string match "* -min *" $line] ? "min" : "")}]
        if {$side eq ""} { error "port delay without -max or -min: $line" }
        set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
        set late [expr {($direction eq "input") == ($side eq "max")}]
        set arrival [get_property [get_pins $pin] arrival_[expr {$late ? "max" : "min"}]_$edge]
        dict set references $pin [lmap extreme {min max} { get_property [get_pins $pin] arrival_${extreme}_$edge }]
        regsub -- $reference $line {} line
        set sign [expr {$direction eq "input" ? 1 : -1}]
        regsub {^(set_\w+_delay) \S+} $line [format {\1 %.4f} [expr {$delay + $sign * $arrival}]] line
    }
    lappend resolved $line
}
if {[lsearch -glob $resolved "*-reference_pin*"] >= 0} {
    error "a port delay keeps its reference pin: [lsearch -inline -glob $resolved "*-reference_pin*"]"
}
set table [open $checks/own_${mode}_$corner.ports a]
dict for {pin arrivals} $references {
    puts $table "reference $pin [join $arrivals]"
}
close $table

set handoff [open $views/cdfa_${mode}_$corner.sdc w]
puts $handoff "# mode $mode at the $corner corner: port delays count from the clock ports"
puts -nonewline $handoff [join $resolved "\n"]
close $handoff
