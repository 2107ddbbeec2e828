# Detailed placement and the checks of the placed block
source flow/common.tcl
load_stage 3_3_repair

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_4_place

# Macros inside the core and apart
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

# Constraints and grid
check_setup -verbose > $build/reports/3_4_place.check_setup.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_4_place
write_verilog $build/3_4_place.v
