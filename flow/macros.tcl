# Macro placement from the data flow

# Places in core coordinates: lower-left x, the edge the macro sits against (or a y), and the orientation.
# Pins are on the left edge in R0, so MY turns them east. The x values are for a core 310 um wide and
# stretch with CORE_WIDTH; "band" puts a macro at the east side of the 45 um link band, "east" flush
# with the east edge, and "after NAME" abuts the macro placed before it. Abutting pairs face apart, and
# they leave no strip of rows between them too narrow for the straps to reach. North-edge and south-edge
# 256x256 macros never share an x range, to leave a channel in the shortened outline.
set macro_places {
    fifo_low        {x band   y 15.8   orient R0}
    fifo_high       {x band   y 51.4   orient R0}
    line_buffer_0   {x 50.0   y north  orient MY}
    rate_buffer_0   {x 121.28 y north  orient R0}
    line_buffer_1   {x 158.0  y north  orient MY}
    rate_buffer_1   {x 223.28 y north  orient R0}
    reorder_0       {x east   y north  orient R0}
    line_buffer_2   {x 85.25  y south  orient MY}
    rate_buffer_2   {x 141.28 y south  orient R0}
    rate_buffer_3   {x {after rate_buffer_2} y south orient MY}
    line_buffer_3   {x 203.75 y south  orient R0}
    reorder_1       {x {after line_buffer_3} y south orient MY}
}
set stretch [expr {$::env(CORE_WIDTH) / 310.0}]

# The role of a macro instance, from its master and hierarchical name
proc macro_role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        fakeregfile_128x64 {
            if {[regexp {u_fifo_(low|high)} $name -> half]} { return fifo_$half }
        }
        fakeram_256x64 {
            if {[regexp {engine\D{0,3}(\d+)\D.*u_rate_buffer} $name -> index]} { return rate_buffer_$index }
        }
        fakeram7_256x256 {
            if {[regexp {engine\D{0,3}(\d+)\D.*u_line_buffer} $name -> index]} { return line_buffer_$index }
            if {[regexp {u_packetizer_(\d+)\D.*u_reorder_buffer} $name -> index]} { return reorder_$index }
        }
    }
    error "no place for macro $name ($master)"
}

lassign [core_box] core_llx core_lly core_urx core_ury
set roles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set role [macro_role $inst]
    if {[dict exists $roles $role]} { error "two macros for $role" }
    dict set roles $role $inst
}
if {[dict size $roles] != [dict size $macro_places]} {
    error "found [dict size $roles] macros, the floorplan has [dict size $macro_places]"
}

set placed {}
dict for {role place} $macro_places {
    set inst [dict get $roles $role]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    switch -- [dict get $place x] {
        band    { set x [expr {$core_llx + 45.0 - $width}] }
        east    { set x [expr {$core_urx - $width}] }
        default {
            if {[lindex [dict get $place x] 0] eq "after"} {
                set x [ord::dbu_to_microns [[[dict get $roles [lindex [dict get $place x] 1]] getBBox] xMax]]
            } else {
                set x [expr {$core_llx + $stretch * [dict get $place x]}]
            }
        }
    }
    switch -- [dict get $place y] {
        north   { set y [expr {$core_ury - $height}] }
        south   { set y $core_lly }
        default { set y [expr {$core_lly + [dict get $place y]}] }
    }
    # place_macro puts the pins on the routing grid, which can lift a north-edge macro past the core.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient]
    while {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_ury} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient]
    }
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    puts [format "macro %-16s %-60s %8.3f %8.3f %s" $role [$inst getName] $x $y [dict get $place orient]]
}
