# Clock latency, skew and port-register arrivals of a stage behind the tree
source flow/common.tcl
source flow/corners.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
load_corner_stage $stage
switch -glob $stage {
    5_1_* { estimate_parasitics -global_routing }
    5_2_* - 6_* { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
    default { estimate_parasitics -placement }
}

# Registers on port paths
# Mission mode as sign-off times it, so the reset bypass and the scan pins add no port paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
        [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]] {
    dict set port_registers [get_full_name $cell] 1
}


set report [open $build/reports/$stage.clocks.rpt w]
proc line {text} {
    puts $::report $text
    puts $text
}

# Latency midway between early and late at each register, against the mean of the clock's registers
line [format "%-9s %-6s %6s %7s %7s %7s %6s %6s %8s %6s %8s  %s" clock corner sinks min_ps mean_ps max_ps skew_ps \
    macros macro_ps ports port_ps worst_port]
foreach clock {core_clk lnk_clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set registers {}
        set macro_times {}
        dict for {pin time} $pins {
            if {[get_name [[$pin instance] cell]] in $::env(MACRO_NAMES)} {
                lappend macro_times $time
            } else {
                dict set registers $pin $time
            }
        }
        set times [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]

        set macro_worst 0.0
        foreach time $macro_times {
            if {abs($time - $mean) > abs($macro_worst)} { set macro_worst [expr {$time - $mean}] }
        }

        set ports 0
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $registers {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
            incr ports
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        line [format "%-9s %-6s %6d %7.1f %7.1f %7.1f %6.1f %6d %+8.1f %6d %+8.1f  %s" $clock $corner [llength $times] \
            $low $mean $high [expr {$high - $low}] [llength $macro_times] $macro_worst $ports $worst $worst_pin]
    }
}

# Slowest edge at a register or macro clock pin, over both corners
line ""
line [format "%-9s %9s  %s" clock slew_ps pin]
foreach clock {core_clk lnk_clk hclk} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    line [format "%-9s %9.1f  %s" $clock $worst $worst_pin]
}
close $report

report_clock_latency -digits 1 >> $build/reports/$stage.clocks.rpt
report_clock_skew -digits 1 >> $build/reports/$stage.clocks.rpt
report_clock_skew -hold -digits 1 >> $build/reports/$stage.clocks.rpt
