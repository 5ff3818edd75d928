source flow/setup.tcl
source $env(CDFA_PLAN)

read_verilog $env(CDFA_NETLIST)
link_design cdfa
read_sdc $env(CDFA_SDC)
source flow/rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# keep-out: no rows, no cells, no wires on any layer
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [to_dbu $keep_y2] || [$box xMax] <= [to_dbu $keep_x1]} continue
    set site [$row getSite]
    set sites [expr {([to_dbu $keep_x1] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}
set keepout_blockage [odb::dbBlockage_create $block [to_dbu $keep_x1] [to_dbu $keep_y1] [to_dbu $keep_x2] [to_dbu $keep_y2]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [to_dbu $keep_x1] [to_dbu $keep_y1] [to_dbu $keep_x2] [to_dbu $keep_y2]
}

# macros by master and store
set macro_slots {}
foreach entry $macro_plan {
    lassign $entry store index x y orient
    dict set macro_slots $store,$index [list $x $y $orient]
}
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {u_store_(h0|h1|c0|c1|c2|c3|l0|l1)[^0-9]*([0-9]+)} $name -> store index]} {
        error "macro $name belongs to no store"
    }
    if {![dict exists $macro_slots $store,$index] || [dict exists $placed_macros $store,$index]} {
        error "macro $name has no free slot $store $index"
    }
    lassign [dict get $macro_slots $store,$index] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set placed_macros $store,$index $name
}
if {[dict size $placed_macros] != [llength $macro_plan]} {
    error "placed [dict size $placed_macros] macros of [llength $macro_plan]"
}

# macro check: slot, orientation, grid and overlap
set boxes {}
dict for {slot name} $placed_macros {
    set inst [$block findInst $name]
    lassign [dict get $macro_slots $slot] x y orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { error "$name is [$inst getOrient], not $orient" }
    if {abs([$box xMin] - [to_dbu $x]) > [to_dbu 0.1] || abs([$box yMin] - [to_dbu $y]) > [to_dbu 0.1]} {
        error "$name is at [$box xMin] [$box yMin], not at $x $y"
    }
    if {[$box yMin] % [to_dbu 0.048] != 0} { error "$name is off the M4 tracks" }
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "$name overlaps another macro"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "floorplan: [dict size $placed_macros] macros placed and checked"

# scan: every flop but the synchronizers' becomes a scan flop, its scan input on its own
# output until the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[regexp {(_sync|_reset)[./]stage[12]} $name]} continue
    set scan_master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# pins
foreach entry $pin_plan {
    lassign $entry name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 14

report_design_area
file mkdir $build/floorplan
write_db $build/floorplan/cdfa.odb
write_def $build/floorplan/cdfa.def
