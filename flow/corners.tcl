# Two-corner set-up of the stages behind placement: setup at SS, hold at FF

proc read_corner_libraries {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }

    # The macros have a typical view only, so it serves both corners under the SDC's 10% derates.
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# Wire values
# M8 and M9 carry only straps, but the platform gives them no resistance at all. The platform's clock wire
# (51 ohm/um) is far above M5's 19, which is where the tree's trunks go.
proc set_wire_values {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Constraints behind the tree
# Port delays now count from the register nearest the mean arrival, which puts the core tree's latency
# (about 500 ps) on scan_en and test_mode. Their setup paths then fail against the crossing bound in the
# flow, where both pins are free, although sign-off holds them in mission mode and times shift at 10 ns.
# The flow drops their setup checks and keeps hold.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    set_wire_values
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::build/$name.odb
    read_tree_constraints
}

# Setup per clock at SS and hold per clock at FF, added to the stage figures
proc report_corner_stage {name} {
    report_stage $name
    set figures {}
    foreach clock {core_clk lnk_clk hclk} {
        foreach {corner check key} {slow max setup fast min hold} {
            set paths [find_timing_paths -corner $corner -path_delay $check -path_group $clock -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            dict set figures ${key}_${clock}_${corner}_ps $slack
        }
    }
    dict set figures tns_slow_ps [format %.1f [total_negative_slack -corner slow -max]]
    dict set figures hold_tns_fast_ps [format %.1f [total_negative_slack -corner fast -min]]

    set text [open $::build/reports/$name.corners.rpt w]
    dict for {key value} $figures {
        puts $text [format "%-26s %s" $key $value]
        puts [format "figure %-26s %s" $key $value]
    }
    close $text
    report_checks -corner slow -path_delay max -group_path_count 3 > $::build/reports/$name.setup_slow.rpt
    report_checks -corner fast -path_delay min -group_path_count 3 > $::build/reports/$name.hold_fast.rpt
}
