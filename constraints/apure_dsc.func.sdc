# Apure-DSC functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name lnk_clk -period 4938 [get_ports lnk_clk]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {lnk_clk hclk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan and test pins are held inactive in mission mode, so shift paths and the reset bypass are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {dsi0_data* dsi0_valid dsi0_last dsi0_keep* dsi1_data* dsi1_valid dsi1_last dsi1_keep*}]
set_load 10 [get_ports {hrdata* hreadyout hresp irq scan_out*}]

set core [at_mean_arrival core_clk]
set link [at_mean_arrival lnk_clk]
set bus [at_mean_arrival hclk]

# Link symbol bus
set_input_delay {*}$link -max 2200 [get_ports lnk_sym*]
set_input_delay {*}$link -min 0 [get_ports lnk_sym*]

# DSI ports
set_input_delay {*}$core -max 500 [get_ports {dsi0_ready dsi1_ready}]
set_input_delay {*}$core -min 0 [get_ports {dsi0_ready dsi1_ready}]
set dsi_outputs [get_ports {dsi0_data* dsi0_valid dsi0_last dsi0_keep* dsi1_data* dsi1_valid dsi1_last dsi1_keep*}]
set_output_delay {*}$core -max 550 $dsi_outputs
set_output_delay {*}$core -min 0 $dsi_outputs

# AHB-Lite, reset included
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$bus -max 2500 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 2500 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$bus -min 0 [get_ports {hrdata* hreadyout hresp}]

# Interrupt
set_output_delay {*}$bus -max 2500 [get_ports irq]
set_output_delay {*}$bus -min 0 [get_ports irq]

# Scan and test pins, at 40% of the period of the domain each chain runs in
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
foreach {clock delay first last} [list core_clk 500 0 11 lnk_clk 1976 12 14 hclk 2000 15 15] {
    set reference [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$reference -max $delay [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max $delay [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Clock-domain crossings
# The three clocks are asynchronous. Every crossing is a two-flop synchronizer or a word held stable by a
# four-phase handshake, so each direction is bounded to one core period for skew and its hold check is dropped.
foreach from {core_clk lnk_clk hclk} {
    foreach to {core_clk lnk_clk hclk} {
        if {$from eq $to} continue
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Asynchronous resets
# core_rst_n and lnk_rst_n are asynchronous at the pin and first sampled by their reset_sync. Each is
# referred to its own clock at zero delay, so that the path is timed at all, and then bounded like a crossing.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$link 0 [get_ports lnk_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so their delays get 10% either way at every corner.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
