# Timing-driven global placement and the first repair
source flow/common.tcl
load_stage 3_1_scan
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# First repair: slew, capacitance, fanout and long wires, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place

# Checks of the constraints, the macros and the grid
set core [[ord::get_db_block] getCoreArea]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "illegal macro [$inst getName]: outside the core"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "illegal macro [$inst getName]: overlaps another"
        }
    }
    lappend macro_boxes $box
}
check_setup -verbose > $build/reports/3_2_place.check_setup.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_2_place
write_verilog $build/3_2_place.v
