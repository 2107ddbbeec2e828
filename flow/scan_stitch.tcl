# First placement and scan stitching
source flow/common.tcl
load_stage 2_floorplan

global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    if {[dict exists $::clock_of $net]} { return [dict get $::clock_of $net] }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
        }
    }
    dict set ::clock_of $net $source
    return $source
}
set clock_of {}

# Flops by domain, a synchronizer's two stages kept together as one unit
set chain_counts {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    dict set chain_counts $clock $count
    dict set units $clock {}
}
# Flops by register name, without the cell tag that synthesis appends after a dollar sign
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [regsub {\$.*$} [$inst getName] {}] $inst
    }
}
set flop_clock {}
dict for {name inst} $flops {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict set flop_clock $inst $clock
    if {![dict exists $chain_counts $clock]} { error "$name is clocked from '$clock', which has no chains" }
    # A first stage must be followed in its chain by its own second stage and by nothing else, or the
    # crossing check sees it feeding a second register.
    if {[string match *stage2* $name]} {
        set first [string map {stage2 stage1} $name]
        if {[dict exists $flops $first]} continue
    }
    set members [list $inst]
    if {[string match *stage1* $name]} {
        set second [string map {stage1 stage2} $name]
        if {![dict exists $flops $second]} { error "no second stage for $name" }
        lappend members [dict get $flops $second]
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
}

# Chain orders kept from an earlier layout's chain report, when SCAN_ORDER names one. Every flop of a kept chain
# must be a scan flop of the chain's clock, and the kept chains must hold each scan flop exactly once.
set kept_orders {}
set kept_seen {}
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
    set lines [split [read [open $::env(SCAN_ORDER)]] "\n"]
    foreach {heading names} $lines {
        if {![regexp {^chain +(\d+) } $heading -> index]} continue
        dict set kept_orders [scan $index %d] [string trim $names]
    }
}
proc kept_order {chain clock} {
    set insts {}
    foreach name [dict get $::kept_orders $chain] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || ![dict exists $::flop_clock $inst] || [dict get $::flop_clock $inst] ne $clock} {
            error "$name of kept chain $chain is no $clock scan flop of this netlist"
        }
        if {[dict exists $::kept_seen $inst]} { error "$name is in more than one kept chain" }
        dict set ::kept_seen $inst $chain
        lappend insts $inst
    }
    return $insts
}

# Chains by location: stripes across x with equal flop counts, each walked in 10 um bands that turn at the ends
set band [ord::microns_to_dbu 10]
set report [open $build/scan_chains.txt w]
set chain 0
set stitched 0
dict for {clock count} $chain_counts {
    set sorted [lsort -integer -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $sorted { incr total [llength [lindex $unit 2]] }
    set stripes {}
    set before 0
    foreach unit $sorted {
        dict lappend stripes [expr {$before * $count / $total}] $unit
        incr before [llength [lindex $unit 2]]
    }
    for {set part 0} {$part < $count} {incr part} {
        set stripe [dict get $stripes $part]
        set keyed {}
        foreach unit $stripe {
            lassign $unit x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $item 2 2]
        }
        if {[dict size $kept_orders]} {
            set order [kept_order $chain $clock]
        }
        incr stitched [llength $order]
        if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
            puts "WARNING: chain $chain has [llength $order] flops, over $::env(SCAN_MAX_LENGTH)"
        }

        # Stitch scan_in -> SI, QN -> next SI, last QN -> the scan_out port buffer
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set drivers [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} { error "scan_out\[$chain\] has no single driver" }
        set buffer_input [[lindex $drivers 0] getInst]
        set input [$buffer_input findITerm A]
        $input disconnect
        $input connect $previous
        puts $report [format "chain %2d %-8s %4d %s -> %s" $chain $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts $report "  [lmap inst $order {$inst getName}]"
        incr chain
    }
}
close $report
if {$stitched != [dict size $flops]} { error "the chains hold $stitched of [dict size $flops] scan flops" }

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
}

puts "scan chains: $chain"
save_stage 3_1_scan
