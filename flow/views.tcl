source flow/corner.tcl
set views $env(CDFA_VIEWS)

read_db $build/final/cdfa.odb
file mkdir $views

# abstract and netlist, written once, from the typical session
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/cdfa.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/cdfa.v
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

# The netlist with taps, fill and decaps carries the supplies. They are special nets without block pins, so they
# get ports here, last in the session, to match the abstract's pins. The database is not saved.
if {$corner eq "typical"} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set term [odb::dbBTerm_create $net $name]
        $term setIoType INOUT
        $term setSigType [$net getSigType]
    }
    write_verilog -include_pwr_gnd $views/cdfa_physical.v
}
