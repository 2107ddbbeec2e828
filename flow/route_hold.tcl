# Hold repair on the routed layout, timed on the open timer's extraction
# Each end still under the aim in any scene gets one buffer on its own pin, in a free site beside it. Every
# routed cell stays where it stands, and only the nets whose pins changed are routed again.
source flow/common.tcl
source flow/corners.tcl
load_corner_stage 5_2_route
set block [ord::get_db_block]
file mkdir $build/reports
read_spef $build/5_2_route.spef

# Ends under the aim
# The aim and the guard are in ps, the libraries' time unit. An end whose setup slack at SS is under the guard
# keeps its hold slack and is reported, because the buffer adds about as much to setup as to hold.
set aim $::env(ROUTED_HOLD_AIM)
set guard $::env(ROUTED_SETUP_GUARD)
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $aim -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $ends $name]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $path slack]
    if {$setup < $guard} {
        puts [format "left as it is: %s, hold %.1f ps, setup %.1f ps" $name $hold $setup]
        continue
    }
    dict set ends $name $hold
}
puts "ends under $aim ps: [dict size $ends]"

# Cells of the routed layout are locked while the new ones are legalized
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
foreach inst $standing { $inst setPlacementStatus LOCKED }

global_route -start_incremental

# Buffers
set touched {}
foreach name [dict keys $ends] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    dict set touched [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $::env(ROUTED_HOLD_BUFFER) -load_pins [sta::find_pin $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name routed_hold \
        -net_name routed_hold
}
puts "hold buffers: [dict size $ends]"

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
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $build/reports/5_3_hold.drc.rpt -verbose 1
check_wiring

save_stage 5_3_hold
write_verilog $build/5_3_hold.v
