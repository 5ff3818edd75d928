# Each session loads one corner. With several loaded, every view takes the slow clock-to-output.
set corner $env(CDFA_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set views $env(CDFA_VIEWS)

# the common setup names the slow Liberty, read here at this session's corner
rename read_liberty read_liberty_any
proc read_liberty {file} { read_liberty_any [string map [list _SS_ _${::process}_] $file] }
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

read_db $build/final/cdfa.odb
file mkdir $views

# abstract, written once, from the typical session
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/cdfa.lef
}

# The model's SDC has no driving cell, which would otherwise add the clock port's driver to every arc.
# scan_en and test_mode stay free, so that the model holds the shift paths as well.
set ::clock_tree_built 1
read_sdc $env(CDFA_VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# extraction with the platform's rules, timed from the file that is handed off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cdfa_$corner.spef
read_spef $views/cdfa_$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name cdfa_$corner $views/cdfa_$corner.lib
