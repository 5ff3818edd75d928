# arguments: TOP FILELIST SDC OUTDIR
lassign $argv top file_list sdc_file out_dir

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $env(SYNTH_THREADS)

# slow corner, LVT first so that it sets the units and gives the flops; the macro last
set libraries {}
foreach vt {L SL} {
    set name [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    foreach group {AO_${name}_SS_nldm_211120.lib.gz INVBUF_${name}_SS_nldm_220122.lib.gz OA_${name}_SS_nldm_211120.lib.gz
                   SIMPLE_${name}_SS_nldm_211120.lib.gz SEQ_${name}_SS_nldm_220123.lib} {
        lappend libraries $lib_dir/asap7sc7p5t_[subst $group]
    }
}
lappend libraries $lib_dir/fakeram_256x128.lib
read_liberty $libraries

# no scan twin for DFFHQx4, and the swap after the floorplan takes DFFHQN to SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* ICGx*DC*}

set rtl_files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend rtl_files $line }
}
close $handle
read_rtl -top $top {*}$rtl_files

# registers keep their names and polarity, so that the rtl check and equivalence can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# the stages guide equivalence checking and leave the netlist as it is
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
