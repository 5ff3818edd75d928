source flow/setup.tcl
read_db $build/place/cdfa.odb
read_sdc $env(CDFA_SDC)
source flow/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# every flop but the synchronizers' must have been swapped for a scan flop after the floorplan
set plain_flops {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![regexp {(_sync|_reset)[./]stage[12]} [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "scan: [llength $plain_flops] flops are no scan flops, such as [lindex $plain_flops 0]"
}

# clock of a register: follow its clock pin back through buffers and gates to a port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return "" }
        set cell [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# scan flops by clock, with their places
set flops [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {$root eq ""} { error "scan flop [$inst getName] has no clock port" }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    incr total
}
dict for {root members} $flops { puts "scan: [llength $members] scan flops on $root" }

# chains per clock in proportion to its flops, at least one each
set pclk_count [expr {[dict exists $flops pclk] ? [llength [dict get $flops pclk]] : 0}]
set pclk_chains [expr {$pclk_count ? max(1, round(double($chain_count) * $pclk_count / $total)) : 0}]
dict set chains_of clk [expr {$chain_count - $pclk_chains}]
if {$pclk_chains} { dict set chains_of pclk $pclk_chains }
if {[dict size $flops] != [dict size $chains_of]} { error "scan flops on clocks [dict keys $flops]" }

# order: equal slices of the x order, cut into tiles 30 um high. In a tile the flops of one
# clock net (the free clock or one gate's) follow each other, each group on a path up and
# down strips of 4 um, so that neighbours in a chain mostly share a clock branch and the
# shift path needs little hold repair.
set strip [expr {4 * $dbu}]
set tile [expr {30 * $dbu}]
proc serpentine {members x0 strip} {
    set strips [dict create]
    foreach member $members {
        dict lappend strips [expr {([lindex $member 1] - $x0) / $strip}] $member
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $strips]] {
        set column [lsort -integer -index 2 [dict get $strips $key]]
        if {!$upward} { set column [lreverse $column] }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}
set chains {}
dict for {root members} $flops {
    set members [lsort -integer -index 1 $members]
    set count [dict get $chains_of $root]
    set size [expr {double([llength $members]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {round($chain * $size)}]
        set last [expr {round(($chain + 1) * $size) - 1}]
        set slice [lrange $members $first $last]
        set x0 [lindex $slice 0 1]
        set tiles [dict create]
        foreach member $slice {
            dict lappend tiles [expr {[lindex $member 2] / $tile}] $member
        }
        set order {}
        foreach key [lsort -integer [dict keys $tiles]] {
            set groups [dict create]
            foreach member [dict get $tiles $key] {
                dict lappend groups [lindex $member 3] $member
            }
            foreach net [lsort [dict keys $groups]] {
                lappend order {*}[serpentine [dict get $groups $net] $x0 $strip]
            }
        }
        set x_sum 0
        foreach member $order { incr x_sum [lindex $member 1] }
        lappend chains [list [expr {$x_sum / [llength $order]}] $root [lmap member $order { lindex $member 0 }]]
    }
}

# core chains take the first ports in x order, and the pclk chains the last ports, so that
# the shift constraints can name them
set core_chains [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains clk]]
set apb_chains [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains pclk]]
set ports {}
for {set index 0} {$index < [llength $core_chains]} {incr index} {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]
for {} {$index < $chain_count} {incr index} {
    lappend ports [list $index 0]
}
set chains [concat $core_chains $apb_chains]

# stitch: each scan input takes the previous output, the last output drives the port buffer
file mkdir $build/scan
set chain_file [open $build/scan/chains.txt w]
foreach port $ports chain $chains {
    set index [lindex $port 0]
    lassign $chain center root members
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_driver [[$out_net getFirstOutput] getInst]
    set tie_net [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts $chain_file "chain $index $root [llength $members]"
    foreach inst $members { puts $chain_file [$inst getName] }
    puts "scan: chain $index on $root, [llength $members] flops"
}
close $chain_file

# scan_en fans out to every scan flop and clock gate, so it and the longer chain nets
# are buffered again before legalization
estimate_parasitics -placement
repair_design
set enable_net [[$block findBTerm scan_en] getNet]
puts "scan: scan_en drives [llength [$enable_net getITerms]] pins directly"
detailed_placement
check_placement -verbose

write_db $build/scan/cdfa.odb
write_def $build/scan/cdfa.def
report_design_area
