source flow/setup.tcl
read_db $build/route/cdfa.odb
file mkdir $build/final

# fill: plain fillers only, since decaps placed after routing can break spacing to wires
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build/final/cdfa.odb
write_def $build/final/cdfa.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/final/cdfa.v
report_design_area
