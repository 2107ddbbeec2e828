# Shared set-up of the layout stages

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# The flow times the mission mode with scan_en and test_mode free, so that the shift paths and the reset
# bypass get hold repair too. Sign-off's modes hold both pins by case analysis.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Core outline in um
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}

# Stage figures: slack per clock, area, utilization and threshold mix, into reports/NAME.rpt and NAME.json
proc report_stage {name} {
    file mkdir $::build/reports
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set figures [dict create stage $name cells $cells cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
        slvt_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]]
    foreach clock {core_clk lnk_clk hclk} {
        set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        dict set figures wns_${clock}_ps $slack
    }
    dict set figures wns_ps [format %.1f [worst_slack -max]]
    dict set figures tns_ps [format %.1f [total_negative_slack -max]]
    dict set figures hold_wns_ps [format %.1f [worst_slack -min]]

    set json [open $::build/reports/$name.json w]
    puts $json "\{[join [lmap {key value} $figures {format {"%s": "%s"} $key $value}] {, }]\}"
    close $json
    set text [open $::build/reports/$name.rpt w]
    dict for {key value} $figures { puts $text [format "%-18s %s" $key $value] }
    close $text
    dict for {key value} $figures { puts [format "figure %-18s %s" $key $value] }
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::build/reports/$name.paths.rpt
}
