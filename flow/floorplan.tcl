# Floorplan: outline, macros, reserved tracks, taps, power grid, pins and scan flops
source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design apure_dsc
read_constraints

# Reset bypass gates
# The test bypass of each reset synchronizer is built from kit gates, so that case analysis on test_mode cuts
# the raw pin from the logic. Repair must neither resize nor restructure them.
set bypass_gates [get_cells {*_reset_sync.u_*_gate *_reset_sync.u_test_inverter}]
if {[llength $bypass_gates] != 8} { error "found [llength $bypass_gates] reset bypass gates, expected 8" }
set_dont_touch $bypass_gates

# Outline
# Whole rows and sites, with the die exactly CORE_MARGIN larger on each side
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set rows [expr {round($::env(CORE_HEIGHT) / [ord::dbu_to_microns [$site getHeight]])}]
set sites [expr {round($::env(CORE_WIDTH) / [ord::dbu_to_microns [$site getWidth]])}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
source $platform/openRoad/make_tracks.tcl
align_tracks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
# Taps
# The endcaps are taps too, so every row piece beside a macro starts and ends with one.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl
source flow/reserved_tracks.tcl
source flow/pins.tcl
source flow/scan_replace.tcl

save_stage 2_floorplan
