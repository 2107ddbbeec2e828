# Apure-DSC scan shift mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives all three clock ports at 100 MHz in phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lnk_clk -period 10000 [get_ports lnk_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: scan_en selects the scan inputs and opens every clock gate, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set link [at_mean_arrival lnk_clk]
set bus [at_mean_arrival hclk]

# Core clock ports
# In test mode the reset pins reach the registers through the bypass, so the tester drives them like data.
set core_inputs [get_ports {core_rst_n dsi0_ready dsi1_ready scan_en test_mode}]
set core_outputs [get_ports {dsi0_data* dsi0_valid dsi0_last dsi0_keep* dsi1_data* dsi1_valid dsi1_last dsi1_keep*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Link clock ports
set_input_delay {*}$link -max 4000 [get_ports {lnk_rst_n lnk_sym*}]
set_input_delay {*}$link -min 0 [get_ports {lnk_rst_n lnk_sym*}]

# Bus clock ports
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$bus -min 0 [get_ports {hrdata* hreadyout hresp irq}]

# Scan chains, each in one domain
foreach {clock first last} {core_clk 0 11 lnk_clk 12 14 hclk 15 15} {
    set reference [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$reference -max 4000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max 4000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Clock-domain crossings
# No chain crosses a domain and the functional crossings capture nothing while scan_en is high,
# so the mission-mode bound stands and the hold check between domains is dropped.
foreach from {core_clk lnk_clk hclk} {
    foreach to {core_clk lnk_clk hclk} {
        if {$from eq $to} continue
        set_max_delay 1250 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so their delays get 10% either way at every corner.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
