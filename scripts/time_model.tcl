set sdc $env(CDFA_CHECK_SDC)
set views $env(CDFA_VIEWS)
set corner $env(CDFA_CORNER)
set side $env(CDFA_MODEL_SIDE)
set process [dict get {slow SS typical TT fast FF} $corner]

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib

# the routed netlist with its parasitics, or the block's model in a wrapper with the same ports
if {$side eq "flat"} {
    read_verilog $views/cdfa.v
    link_design cdfa
    read_spef $views/cdfa_$corner.spef
} else {
    read_liberty $views/cdfa_$corner.lib
    set netlist [open $views/cdfa.v]
    set declarations {}
    set ports {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
            lappend declarations "$direction $range$name;"
            lappend ports $name
        }
    }
    close $netlist
    set wrapper [file rootname $env(CDFA_REPORT)].v
    set file [open $wrapper w]
    puts $file "module cdfa_model ([join $ports {, }]);"
    foreach declaration $declarations { puts $file "  $declaration" }
    puts $file "  cdfa u_block ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design cdfa_model
}

# the hand-off SDC as it is, derates included, with the scan ports free on both sides, as the model has them
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]

source scripts/port_slack.tcl
write_port_slack $env(CDFA_REPORT)
