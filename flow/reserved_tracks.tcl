# Reserved M7 tracks
# Every third M7 track across the die is kept for the top's feedthroughs. Each one gets a routing blockage as
# wide as a track wire, so the neighbouring tracks stay usable.
set reserved_layer [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block findTrackGrid $reserved_layer]
set half_width [expr {[$reserved_layer getWidth] / 2}]
set track_xs [$grid getGridX]
set reserved_count 0
for {set index 0} {$index < [llength $track_xs]} {incr index $::env(RESERVED_TRACK_STEP)} {
    set x [lindex $track_xs $index]
    odb::dbObstruction_create $block $reserved_layer [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax]
    incr reserved_count
}
puts "reserved $reserved_count of [llength $track_xs] $::env(RESERVED_TRACK_LAYER) tracks"
