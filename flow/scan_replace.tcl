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
global_connect
puts "scan flops: $swapped"
