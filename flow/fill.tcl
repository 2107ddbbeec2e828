# Filler cells, supply connections and the final database
source flow/common.tcl
read_libraries
read_db $build/5_3_hold.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Decap cells added after routing can come too close to wires, so the routes are checked again.
detailed_route -check_only -output_drc $build/reports/6_final.drc.rpt

save_stage 6_final
write_verilog $build/6_final.v
