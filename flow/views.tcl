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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/apure_dsc_$corner.spef
write_timing_model -library_name apure_dsc_$corner $views/apure_dsc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/apure_dsc.lef
    write_verilog $views/apure_dsc.v
}
puts "views of corner $corner written to $views"
