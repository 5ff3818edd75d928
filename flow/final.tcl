source flow/setup.tcl
read_db $build/eco/cdfa.odb
file mkdir $build/final

# fill: wide decaps first, so that the gaps take about a tenth of the instances that
# one-site fillers would; signals stay on M2 and above, and a decap's own metal is M1
set fillers {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
             DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
             FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build/final/cdfa.odb
write_def $build/final/cdfa.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/final/cdfa.v
report_design_area
