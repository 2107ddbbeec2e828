# ECO 1 on the shortened revision: hold buffers on the routed database, then fill
# Each end that the plan lists gets one buffer on its own pin, placed in a free site beside that pin. Every
# cell of the start stays where it stands, and only the nets whose pins changed are routed again.
source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $::env(ECO_START)/5_2_route.odb
read_tree_constraints
set block [ord::get_db_block]
file mkdir $build/reports

# Ends to buffer
# An end keeps its slack where the buffer would take setup below the guard, and is reported.
set plan [open eco/eco1_hold_ends.tsv]
set ends {}
while {[gets $plan line] >= 0} {
    if {[string match #* $line] || [string match end\t* $line]} continue
    lassign [split $line \t] pin hold scene setup
    if {$setup < $::env(ECO_SETUP_GUARD)} {
        puts "left as it is: $pin, hold $hold ps in $scene, setup $setup ps"
        continue
    }
    lappend ends $pin
}
close $plan

# Cells of the start are locked while the new ones are legalized
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
foreach inst $standing { $inst setPlacementStatus LOCKED }

global_route -start_incremental

# Buffers
set touched {}
set count 0
foreach pin $ends {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for the end $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    dict set touched [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [sta::find_pin $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco1_hold -net_name eco1_hold
    incr count
}
puts "hold buffers: $count"

detailed_placement
check_placement -verbose
foreach inst $standing { $inst setPlacementStatus PLACED }

# The nets that lost a pin are routed again in full, the new ones for the first time
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $build/reports/eco1_route.drc.rpt -verbose 1
check_wiring
save_stage 5_3_eco1

# Fill and supply connections, as on the start
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -check_only -output_drc $build/reports/6_final.drc.rpt

save_stage 6_final
write_verilog $build/6_final.v

# Timing on extracted parasitics, after the database is written, because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_stage 6_final
