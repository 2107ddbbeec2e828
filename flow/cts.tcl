# Clock trees, port budgets from the built trees, setup and hold repair at both corners
source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/3_4_place.odb
read_constraints
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would put the SRAMs and FIFO macros on a macro tree of their own, clocked well before
# their flops. Each pin is taken off its net here, and the registers that shared the net are noted.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "CLK" || [string match ICG* [[[$load getInst] getMaster] getName]]} continue
            lappend registers $load
        }
        if {![llength $registers]} { error "no register shares [$net getName] with [$inst getName]" }
        lappend macro_clocks $pin $registers
        $pin disconnect
    }
}
puts "macro clock pins off the tree: [expr {[llength $macro_clocks] / 2}]"

# Trees
# Skew is bounded, because the tree builder otherwise spends skew on setup, and the port registers must
# stay near the mean arrival. Gates are not copied, so the netlist keeps its clock gates one for one.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones

# Macro clock pins onto the register trees
# Each pin gets a strong buffer beside the leaf buffer that stands nearest to it, fed from the same net, so
# the macro is clocked with those registers and the wire to its pin loads only its own buffer. Where that
# leaf is over 20 um away, a second buffer beside the pin drives it, because the wire alone gave the pin
# a slew of 139 ps at SS. Hung on a leaf net instead, the 25 fF pin made the leaf 80 ps late.
proc add_clock_buffer {name feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set count 0
foreach {pin registers} $macro_clocks {
    lassign [$pin getAvgXY] found x y
    set best 1e12
    foreach register $registers {
        set driver [[[$register getNet] getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set leaf_buffer $driver
        }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set net [add_clock_buffer clkbuf_macro_$count $feed {*}[$leaf_buffer getLocation]]
    if {$best > [ord::microns_to_dbu 20]} {
        set macro [[$pin getInst] getBBox]
        set gap [ord::microns_to_dbu 2]
        set x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - $gap : [$macro xMax] + $gap}]
        set net [add_clock_buffer clkbuf_macro_${count}_pin $net $x $y]
    }
    $pin connect $net
    puts [format "macro clock %s/%s from %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$feed getName] [ord::dbu_to_microns $best]]
    incr count
}
global_connect

# Port budgets from the mean arrival
# The SDC is read again once the trees stand, so that every port delay refers to the register nearest the
# mean clock arrival at both corners.
read_tree_constraints
estimate_parasitics -placement
report_corner_stage 4_1_tree

# Repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TIMING_ARGS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_stage 4_cts
check_setup -verbose > $build/reports/4_cts.check_setup.rpt
save_stage 4_cts
