# Pins kept from an earlier layout
# Every signal pin takes the shape, layer and status that PIN_SOURCE gives it. The die keeps its west, east
# and south edges, so those pins land at exactly the same coordinates. North pins keep their x and their
# depth below the edge, so they move down with it in the same order.
set source_text [read [open $::env(PIN_SOURCE)]]
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $source_text -> source_x0 source_y0 source_x1 source_y1
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != $source_x0 || [$die yMin] != $source_y0 || [$die xMax] != $source_x1} {
    error "the die [$die xMin] [$die yMin] [$die xMax] differs from the pin source's west, south or east edge"
}
set north_shift [expr {[$die yMax] - $source_y1}]

set pins_section [string range $source_text [string first "\nPINS " $source_text] [string first "\nEND PINS" $source_text]]
set kept 0
set moved 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $pins_section] {
    if {![regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL} $entry -> name]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
            $entry -> layer_name x0 y0 x1 y1 status x y]} {
        error "pin $name in $::env(PIN_SOURCE) has no single placed shape in orientation N"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of the pin source is not a port of this netlist" }
    if {$y + $y1 == $source_y1} {
        set y [expr {$y + $north_shift}]
        incr moved
    } else {
        incr kept
    }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]
    # DEF's FIXED is FIRM in the database
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
}
set ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]} }]]
if {$kept + $moved != $ports} { error "the pin source places [expr {$kept + $moved}] of $ports signal pins" }
puts "pins from $::env(PIN_SOURCE): $kept kept in place, $moved moved [ord::dbu_to_microns [expr {-$north_shift}]] um down with the north edge"
