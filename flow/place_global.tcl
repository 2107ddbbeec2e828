# Timing-driven global placement
source flow/common.tcl
load_stage 3_1_scan

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage 3_2_global
save_stage 3_2_global
