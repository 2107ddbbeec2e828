# Global route, antennas, and repair on global-route parasitics
source flow/common.tcl
source flow/corners.tcl
load_corner_stage 4_cts
set_dont_use $::env(DONT_USE_CELLS)

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete $build/reports/5_1_grt.congestion.rpt
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose

# Antennas
# The kit's LEF has no antenna rules and no diode, so this is a check, with bridges as the only cure.
if {[check_antennas -report_file $build/reports/5_1_grt.antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

estimate_parasitics -global_routing
report_corner_stage 5_1_routed

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TIMING_ARGS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
report_corner_stage 5_1_grt
save_stage 5_1_grt
