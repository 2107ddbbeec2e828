# Detailed route, and timing on extracted parasitics
source flow/common.tcl
source flow/corners.tcl
load_corner_stage 5_1_grt

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $build/reports/5_2_route.drc.rpt -verbose 1

# Extraction drops the router's patches, so the database is written first.
save_stage 5_2_route
write_verilog $build/5_2_route.v
check_wiring

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_stage 5_2_route
