# Pins
# A revision that keeps an earlier layout's pins reads them from its DEF instead.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
    source flow/pins_kept.tcl
    return
}

# West and east pins stay below PIN_Y_LIMIT, and the east ones below the north-east reorder buffer, so that
# they keep their places in the shortened outline. DSI port 0 sits above port 1.
set die [[ord::get_db_block] getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
# Spans along the north and south edges are for a core 310 um wide and stretch with it, as the macros do.
proc span {edge low high} {
    set origin [expr {$edge in {left right} ? $::die_y0 : $::die_x0}]
    set scale [expr {$edge in {left right} ? 1.0 : $::env(CORE_WIDTH) / 310.0}]
    format "%s:%.3f-%.3f" $edge [expr {$origin + $scale * $low}] [expr {$origin + $scale * $high}]
}
if {$::env(PIN_Y_LIMIT) < 150} { error "PIN_Y_LIMIT leaves no room for the link pins" }

# Link, west edge
set_io_pin_constraint -pin_names {lnk_clk lnk_rst_n lnk_sym*} -region [span left 8 150]

# DSI ports, east edge
set_io_pin_constraint -pin_names {dsi0_data* dsi0_valid dsi0_last dsi0_keep* dsi0_ready} -region [span right 46 84]
set_io_pin_constraint -pin_names {dsi1_data* dsi1_valid dsi1_last dsi1_keep* dsi1_ready} -region [span right 4 42]

# AHB-Lite, south edge, west of the first south line buffer
set_io_pin_constraint -pin_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp} \
    -region [span bottom 4 84]

# Test, reset and interrupt, north edge, in the gaps between north macros
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} -region [span top 87 120]
set_io_pin_constraint -pin_names {core_rst_n irq} -region [span top 6 46]

# The core clock enters at the middle of the north edge, near the centre of the four engines.
place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y1] \
    -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
