# Set-up of the stages behind the tree: each mode at SS and FF

# Every library is read once. The scenes pick their corner's libraries, and the macros' typical views serve
# both corners under the SDC's 10% derates.
proc read_corner_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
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
# Both modes are timed from here on, each at both corners, so that hold repair sees the shift paths (scan
# inputs into their chains, and the reset pins into their synchronizers) as sign-off does. The SDCs are read
# once the trees stand, so that every port delay refers to the register nearest the mean arrival.
set scenes {func_slow func_fast shift_slow shift_fast}

proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    set slow [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)]
    set fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)]
    define_scene func_slow -mode func -liberty $slow
    define_scene func_fast -mode func -liberty $fast
    define_scene shift_slow -mode shift -liberty $slow
    define_scene shift_fast -mode shift -liberty $fast
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_values
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::build/$name.odb
    read_tree_constraints
}

# Setup and hold per clock in every scene, added to the stage figures
proc report_corner_stage {name} {
    report_stage $name
    set figures {}
    foreach scene $::scenes {
        foreach clock {core_clk lnk_clk hclk} {
            foreach {check key} {max setup min hold} {
                set paths [find_timing_paths -scenes $scene -path_delay $check -path_group $clock -group_path_count 1]
                set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
                dict set figures ${key}_${clock}_${scene}_ps $slack
            }
        }
        dict set figures tns_${scene}_ps [format %.1f [total_negative_slack -scene $scene -max]]
        dict set figures hold_tns_${scene}_ps [format %.1f [total_negative_slack -scene $scene -min]]
    }

    set text [open $::build/reports/$name.corners.rpt w]
    dict for {key value} $figures {
        puts $text [format "%-32s %s" $key $value]
        puts [format "figure %-32s %s" $key $value]
    }
    close $text
    report_checks -scenes {func_slow shift_slow} -path_delay max -group_path_count 3 > $::build/reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 3 > $::build/reports/$name.hold.rpt
}
