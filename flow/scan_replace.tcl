# Scan flops
# Every flip-flop becomes the SDFH of its size and threshold. SDFH has only QN, like DFFHQN, so the
# function is unchanged and the chains invert from stage to stage. SI stays open until stitching.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        # The scan flop has more pins, so it replaces the flop under the same name.
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_en_net
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "no scan flop for [$inst getName] ($master)"
    }
}

# Test enables of inferred clock gates
# Synthesis ties SE of the gates it infers low, which would stop the clock of their flops in shift. The
# clock_gate wrappers already have scan_en there.
set tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_en_net} continue
    if {$net ne "NULL"} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
        if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
            error "[$inst getName] has SE on [$net getName], neither scan_en nor a tie"
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_en_net
    incr tied
}

global_connect
puts "scan flops: $swapped"
puts "clock gates tied to scan_en: $tied"
