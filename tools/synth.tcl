# gatesyn script: apure_dsc at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Macros come last, because the first file sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Sources
# SYNTH_TOP names a unit for a count of its own, timed by one clock period.
set top apure_dsc
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} { set top $::env(SYNTH_TOP) }
read_rtl -top $top {*}$sources

# Register and polarity rules
# Registers keep their names and values, so that the sign-off RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Clock gating
# Enables shared by 24 bits or more get an ICGx1 in place of their hold multiplexers. The gates come with SE
# tied low, and the scan swap ties SE to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 24

if {$top eq "apure_dsc"} {
    read_sdc -read_dir /opt/signoff $sdc
    synthesize -stages $out_dir/stages
} else {
    synthesize -period $::env(SYNTH_PERIOD)
}

# Reports
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
