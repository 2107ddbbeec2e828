# Length and inversion parity of each scan chain as stitched, for the shift simulation
source flow/common.tcl
read_db $build/3_1_scan.odb
set block [ord::get_db_block]

proc clock_port {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin {CLK A} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
        }
    }
    return ""
}

# Next stop on a scan path: an SI pin or the chain's scan_out port, through up to eight buffers and
# inverters. Returns the SI pin (or the port name) and the inversions on the way.
proc next_stop {net port depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list $iterm 0] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list $port 0] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
        set found [next_stop [[[$iterm getInst] findITerm Y] getNet] $port [expr {$depth - 1}]]
        if {$found ne ""} {
            set inverts [regexp {^(INV|CKINV)} [$master getName]]
            return [list [lindex $found 0] [expr {[lindex $found 1] + $inverts}]]
        }
    }
    return ""
}

set out [open $build/scan_lengths.txt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set clock ""
    while 1 {
        set stop [next_stop $net $port 8]
        if {$stop eq ""} { error "chain $chain breaks after $length flops" }
        lassign $stop target inverts
        incr inversions $inverts
        if {$target eq $port} break
        set inst [$target getInst]
        if {$clock eq ""} { set clock [clock_port [[$inst findITerm CLK] getNet]] }
        # SDFH has only QN, so every flop inverts.
        incr inversions
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$length > 10000} { error "chain $chain does not reach $port" }
    }
    puts $out "$chain $length [expr {$inversions % 2}] $clock"
    puts "chain $chain: $length flops, $inversions inversions, $clock"
}
close $out
