# Power grid: M1 and M2 rails, M8 and M9 straps, via stacks from every M9 strap to the rails it crosses
# The reserved-track blockages are drawn after this file, because the grid generator refuses any via stack
# beside them, even one that keeps the spacing.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap places
# The strap pitch is a whole number of reserved-track periods (three M7 tracks), and each M9 strap is centred
# between the two free tracks of a period, so that the single-column stacks below it stay clear of the
# reserved tracks on both sides.
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set m7 [[ord::get_db_tech] findLayer M7]
set m7_xs [[[ord::get_db_block] findTrackGrid $m7] getGridX]
lassign [core_box] core_llx core_lly core_urx core_ury
# The centres do not move with the straps' width, so a wider strap keeps the stacks where they were.
set first_centre [expr {$core_llx + 2.8}]
set index [expr {3 * int(ceil(($first_centre - [ord::dbu_to_microns [lindex $m7_xs 0]]) / 0.192)) + 1}]
set m9_offset [expr {[ord::dbu_to_microns [lindex $m7_xs $index]] + 0.032 - $core_llx}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Macro grids
# The macros' supply pins are M4 bars across their width; the M9 straps drop onto them the same way.
define_pdn_grid -macro -name macros -cells {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# Stacks on partial overlaps
# Where an M9 strap only partly covers a macro's pin bar, the generator centres the stack on the overlap,
# which can put its M7 cut beside a reserved track. Those cuts and their M7 fill are removed. The macro
# keeps the full stacks of the straps that cover it.
set m7_first [lindex $m7_xs 0]
set m7_period [expr {[lindex $m7_xs 3] - $m7_first}]
set m7_reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
proc near_reserved {shape} {
    set low [expr {[$shape xMin] - $::m7_reach}]
    set next [expr {$::m7_first + $::m7_period * int(ceil(double($low - $::m7_first) / $::m7_period))}]
    expr {$next < [$shape xMax] + $::m7_reach}
}
set removed 0
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $m7 && [near_reserved $shape]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "removed $removed M7 shapes beside reserved tracks"

# M8 straps
# The generator can't join M8 straps to rails that run the same way, so they are drawn here. Each strap keeps
# 50 nm clear of every M8 pad that the other net's stacks leave on their way down to the rails. Keeping clear
# only of the other net's M9 strap centres left stacks beside the macro halos under the strap (170 VDD to VSS
# shorts) and 6 nm beside the others. Pads of the strap's own net that stick out of it are joined to it at
# least one 40 nm step past its edge, and the M8 to M9 vias are single cuts 0.228 um apart beside each M9
# strap, off the stack's own column and clear of its cuts.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set v8 [[ord::get_db_tech] findLayer V8]
set via89 [[ord::get_db_tech] findVia VIA89]
proc strap_centres {net layer} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [ord::microns_to_dbu 1.0]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    lsort -integer -unique $centres
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
dict set m9_centres VDD [strap_centres $vdd $m9]
dict set m9_centres VSS [strap_centres $vss $m9]
set half [ord::microns_to_dbu [expr {$strap_width / 2}]]
set clearance [ord::microns_to_dbu 0.05]
set step [ord::microns_to_dbu 0.04]
set cut_step [ord::microns_to_dbu 0.228]
# Cut columns on each side of the stack's own column, as many as fit 0.1 um inside the M9 strap
set cut_columns [expr {int(($strap_width / 2 - 0.1) / 0.228)}]
set ribbon_min [ord::microns_to_dbu 0.08]
set ribbon_max [ord::microns_to_dbu 0.44]
set ribbon_gap [ord::microns_to_dbu 0.06]
set x_low [ord::microns_to_dbu $core_llx]
set x_high [ord::microns_to_dbu $core_urx]
set y_first [ord::microns_to_dbu [expr {$core_lly + 2.0}]]
set row_pitch [ord::microns_to_dbu [expr {$strap_pitch / 2}]]

# Stack shapes by strap row
# Straps of both nets alternate every half pitch, so each small M8 or V8 shape is filed under the nearest
# strap row and the two beside it.
proc file_stack_shapes {net layer} {
    set rows {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] ne $layer || [$shape getDX] >= [ord::microns_to_dbu 1.0]} continue
                set row [expr {round(double(([$shape yMin] + [$shape yMax]) / 2 - $::y_first) / $::row_pitch)}]
                foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                    dict lappend rows $near [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $rows
}
dict set pads VDD [file_stack_shapes $vdd $m8]
dict set pads VSS [file_stack_shapes $vss $m8]
dict set cuts VDD [file_stack_shapes $vdd $v8]
dict set cuts VSS [file_stack_shapes $vss $v8]
proc row_shapes {shapes net row} {
    expr {[dict exists $shapes $net $row] ? [dict get $shapes $net $row] : {}}
}

foreach {net other first} [list $vdd VSS 0 $vss VDD 1] {
    set own [$net getName]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set row $first} {$y_first + $row * $row_pitch + $half < [ord::microns_to_dbu $core_ury]} {incr row 2} {
        set yc [expr {$y_first + $row * $row_pitch}]
        set low [expr {$yc - $half}]
        set high [expr {$yc + $half}]

        # Ribbons between the other net's pads
        # Each strap is a set of ribbons under 0.5 um tall, laid in the bands that the other net's pads leave
        # free at 50 nm clearance, and each ribbon runs unbroken across the core. A strap cut at those pads
        # carried no current along its row, and a strap with holes is wide metal, whose holes break its
        # spacing rule.
        set blocked {}
        foreach pad [row_shapes $pads $other $row] {
            lassign $pad pad_xl pad_yl pad_xh pad_yh
            if {$pad_yh + $clearance <= $low || $pad_yl - $clearance >= $high} continue
            lappend blocked [list [expr {$pad_yl - $clearance}] [expr {$pad_yh + $clearance}]]
        }
        set ribbons {}
        set bottom $low
        foreach band [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
            lassign $band band_low band_high
            set top [expr {min($band_low, $high)}]
            while {$top - $bottom >= $ribbon_min} {
                set ribbon_top [expr {$top - $bottom > $ribbon_max ? $bottom + $ribbon_max : $top}]
                lappend ribbons [list $bottom $ribbon_top]
                set bottom [expr {$ribbon_top + $ribbon_gap}]
            }
            set bottom [expr {max($bottom, $band_high)}]
        }
        foreach ribbon $ribbons {
            odb::dbSBox_create $swire $m8 $x_low [lindex $ribbon 0] $x_high [lindex $ribbon 1] STRIPE
        }

        # Own pads that stick out of a ribbon
        foreach pad [row_shapes $pads $own $row] {
            lassign $pad pad_xl pad_yl pad_xh pad_yh
            foreach ribbon $ribbons {
                lassign $ribbon ribbon_low ribbon_high
                if {$pad_yh <= $ribbon_low - $step || $pad_yl >= $ribbon_high + $step} continue
                if {$pad_yl < $ribbon_low} {
                    odb::dbSBox_create $swire $m8 $pad_xl [expr {min($pad_yl, $ribbon_low - $step)}] $pad_xh $ribbon_low STRIPE
                }
                if {$pad_yh > $ribbon_high} {
                    odb::dbSBox_create $swire $m8 $pad_xl $ribbon_high $pad_xh [expr {max($pad_yh, $ribbon_high + $step)}] STRIPE
                }
            }
        }

        # M8 to M9 cuts, one line on each ribbon
        set stack_cuts [row_shapes $cuts $own $row]
        foreach x [dict get $m9_centres $own] {
            for {set column -$cut_columns} {$column <= $cut_columns} {incr column} {
                if {$column == 0} continue
                set cut_x [expr {$x + $column * $cut_step}]
                foreach ribbon $ribbons {
                    set cut_y [expr {([lindex $ribbon 0] + [lindex $ribbon 1]) / 2}]
                    set clear 1
                    foreach cut $stack_cuts {
                        lassign $cut cut_xl cut_yl cut_xh cut_yh
                        if {abs(($cut_xl + $cut_xh) / 2 - $cut_x) < $cut_step && abs(($cut_yl + $cut_yh) / 2 - $cut_y) < $cut_step} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} { odb::dbSBox_create $swire $via89 $cut_x $cut_y STRIPE }
                }
            }
        }
    }
}
