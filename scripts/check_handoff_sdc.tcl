set scripts [file dirname [file normalize [info script]]]
set sdc [file normalize $env(CDFA_CHECK_SDC)]
set views [file normalize $env(CDFA_VIEWS)]
set report [file normalize $env(CDFA_REPORT)]
set corner $env(CDFA_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set misses {}

# the kit's cells at the corner, the macro's view and the block's views, and nothing else
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $views/cdfa.v
link_design cdfa
read_spef $views/cdfa_$corner.spef

# every driver with a load has parasitics; the unannotated ones drive nets that nothing reads
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set bare ?
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> bare partial]} {
    lappend misses "parasitics: unparsed report: [string range $annotation 0 200]"
} elseif {$partial} {
    lappend misses "parasitics: $partial drivers partly annotated"
}
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        lappend misses "parasitics: no parasitics on the loaded net of $name"
    } else {
        incr dangling
    }
}
puts "parasitics: $bare drivers unannotated, $dangling of them without a load"

# read from an empty folder, so that a relative source finds nothing, as in an integrator's session
set folder [file dirname $report]/[file rootname [file tail $report]].empty
file delete -force $folder
file mkdir $folder
cd $folder
if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} error]} {
    lappend misses "read_sdc: $error"
    set messages ""
}
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} { lappend misses "read_sdc: $line" }
}

# An SDC that sources a file needs that file, which an integrator does not have.
set file [open $sdc]
set text [read $file]
close $file
foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend misses "sources a file: [string trim $line]"
}

if {[llength $misses]} {
    set table [open $report w]
    foreach miss $misses {
        puts $table "miss $miss"
        puts "MISS $miss"
    }
    close $table
    puts "FAIL: $sdc does not stand alone ([llength $misses] misses)"
    exit 1
}
source $scripts/port_slack.tcl
write_port_slack $report
puts "PASS: $sdc reads alone at the $corner corner"
