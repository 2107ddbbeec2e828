# Electrical and setup repair on the global placement
source flow/common.tcl
load_stage 3_2_global
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Port buffers
# Every input gets a buffer of its own at the pin, so that the logic behind it sees one known load and the
# driver outside sees one known pin.
# The reset bypass gates are dont_touch, which stops buffer_ports on the reset pins that feed them, so they are
# released for this step alone.
set bypass_gates [get_cells {*_reset_sync.u_*_gate *_reset_sync.u_test_inverter}]
unset_dont_touch $bypass_gates
buffer_ports -inputs
set_dont_touch $bypass_gates

# Port buffers are kept as they stand through the later repairs.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# Slew, capacitance, fanout and long wires, scan_en's buffer tree among them
repair_design

# Setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TIMING_ARGS) -verbose

estimate_parasitics -placement
report_stage 3_3_repair
save_stage 3_3_repair
