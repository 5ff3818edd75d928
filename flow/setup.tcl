set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $env(CDFA_BUILD)

read_lef $env(CDFA_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# slow corner, LVT and SLVT, macro last
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* ICGx*DC*}

# the layout tool's own options and steps, from the hook file that the make include names
set cts_args {}
set extract_args {}
if {[info exists env(CDFA_LAYOUT_HOOKS)]} { source $env(CDFA_LAYOUT_HOOKS) }
