# Detailed route, and timing on extracted parasitics
source flow/common.tcl
source flow/corners.tcl
load_corner_stage 5_1_grt

# Barred pin vias
# The register file's M4 pins are 24 nm squares 24 nm from its own M4 supply bars, so the M4 enclosure of
# any V4 via on them reaches a bar or the wide spacing to it. The cut layer above the pins is blocked over
# their column, and the router enters each pin on M4 from the macro's open edge instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(VIA_BARRED_MACROS)} continue
    set pins [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }]
    set boxes [lmap iterm $pins { $iterm getBBox }]
    set column [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
    set pin_shape [lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0]
    set cut_layer [[$pin_shape getTechLayer] getUpperLayer]
    odb::dbObstruction_create $block $cut_layer {*}$column
    puts "barred [$cut_layer getName] over the pins of [$inst getName]: $column"
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $build/reports/5_2_route.drc.rpt -verbose 1

# Extraction drops the router's patches, so the database is written first.
save_stage 5_2_route
write_verilog $build/5_2_route.v
check_wiring

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_stage 5_2_route
