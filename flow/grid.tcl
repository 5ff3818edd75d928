source flow/setup.tcl
source $env(CDFA_PLAN)
read_db $build/floorplan/cdfa.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: followpin rails, M5 over logic and macros, and a mesh of M6 and M7 fed from above
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

file mkdir $build/grid
write_db $build/grid/cdfa.odb
write_def $build/grid/cdfa.def
