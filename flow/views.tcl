# Hand-off views of the routed block at one corner (VIEW_CORNER: slow or fast): a Liberty timing model of the
# func mode and the extracted SPEF. The slow run also writes the abstract LEF and the netlist.
# Each corner runs in a session of its own, with only that corner's libraries loaded, so that no view takes
# another corner's delays.
source flow/common.tcl
source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
switch $corner {
    slow { set libs $::env(SLOW_LIB_FILES) }
    fast { set libs $::env(FAST_LIB_FILES) }
    default { error "VIEW_CORNER is $corner, not slow or fast" }
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/6_final.odb

# Constraints without the inputs' driving cell
# The timing model would count the driving cell's delay into every arc from an input, and the integrating level
# drives the pins with its own cells. Everything else is the func mode's SDC as signed off.
set source [open $::env(SDC_FILE)]
set kept {}
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $source
if {$dropped == 0} {
    error "no set_driving_cell found in $::env(SDC_FILE): the view constraints would equal the SDC"
}
set view_sdc $views/apure_dsc.func.views.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_values

# Timing sees the extracted wires only once the SPEF is read back, so the model is written after that.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/apure_dsc_$corner.spef
read_spef $views/apure_dsc_$corner.spef
write_timing_model -library_name apure_dsc_$corner $views/apure_dsc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/apure_dsc.lef
    write_verilog $views/apure_dsc.v

    # Reserved tracks in the abstract
    # The abstract covers each occupied layer with one rectangle, which would close the reserved M7 tracks to
    # the top's feedthroughs. The M7 cover is redrawn as strips between them, each strip ending one wire
    # spacing short of a reserved track's wire, so that the top can route on every reserved track.
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]
    set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set die [$block getDieArea]
    set reserved_xs {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7 || [$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} continue
        lappend reserved_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $reserved_xs] == 0} { error "no reserved $::env(RESERVED_TRACK_LAYER) tracks found" }
    set strips {}
    set left [$die xMin]
    foreach x [lsort -integer $reserved_xs] {
        if {$x - $clearance > $left} { lappend strips [list $left [expr {$x - $clearance}]] }
        set left [expr {$x + $clearance}]
    }
    if {$left < [$die xMax]} { lappend strips [list $left [$die xMax]] }
    set rects [lmap strip $strips {
        format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [lindex $strip 0]] \
            [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [lindex $strip 1]] [ord::dbu_to_microns [$die yMax]]
    }]
    set lef_file [open $views/apure_dsc.lef]
    set lef [read $lef_file]
    close $lef_file
    set cover [format "    LAYER %s ;\n     RECT  %s %s %s %s ;\n" $::env(RESERVED_TRACK_LAYER) \
        [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    if {[string first $cover $lef] < 0} { error "the abstract has no single $::env(RESERVED_TRACK_LAYER) cover to redraw" }
    set lef [string map [list $cover "    LAYER $::env(RESERVED_TRACK_LAYER) ;\n[join $rects \n]\n"] $lef]
    set lef_file [open $views/apure_dsc.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file
    puts "[llength $reserved_xs] reserved tracks left open in the abstract, between [llength $strips] strips"
}
puts "views of corner $corner written to $views"
