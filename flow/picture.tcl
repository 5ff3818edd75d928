set platform $env(FLOW_HOME)/platforms/asap7
read_lef $env(CDFA_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(CDFA_DEF)

# the grid hides the cells at this scale, so its shapes are left out of the picture
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# about 800 pixels across the die
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / 800.0}] $env(CDFA_IMAGE)
