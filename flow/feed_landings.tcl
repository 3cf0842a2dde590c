# M6 landings under the feed points over macros
# The SoC feeds each rail at points of a 40 um array on the M7 straps, and a point between two
# M6 crossings sends its whole current along the M7 strap to them (about 12 mV at the staging
# macro). So a point over a macro gets a short M6 strap of its own net through it, across the
# macro and its halo, with the grid's own cut arrays up to M7 and down to the macro's M5 straps.
# Over the macro it takes no routing track of the logic.

proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# cut arrays as the grid placed them, by their lower layer and width
proc grid_via {net bottom width} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} continue
            if {[$box getDX] == $width} { return $via }
        }
    }
    error "feed landings: [$net getName] has no $bottom cut array of width $width"
}

set tech [ord::get_db_tech]
set landing_half [expr {round([dict get $m6_strap width] * $dbu / 2)}]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set landing_count 0

foreach {net_name offset} [list $power_net 0.0 $ground_net $vss_feed_offset] {
    set net [$block findNet $net_name]
    set m7 [strap_boxes $net M7]
    set m5 [strap_boxes $net M5]
    set others {}
    foreach other [$block getNets] {
        if {[$other getSigType] in {POWER GROUND} && $other ne $net} {
            lappend others {*}[strap_boxes $other M6]
        }
    }
    set strap_width [expr {round([dict get $m7_strap width] * $dbu)}]
    set core_m5_width [expr {round([dict get $m5_strap width] * $dbu)}]
    set macro_m5_width [expr {round([dict get $macro_m5_strap width] * $dbu)}]
    set via_m7 [grid_via $net M6 $strap_width]
    set via_m5 [dict create $core_m5_width [grid_via $net M5 $core_m5_width] $macro_m5_width [grid_via $net M5 $macro_m5_width]]
    set own [strap_boxes $net M6]
    set wire [odb::dbSWire_create $net ROUTED]
    set start [expr {fmod($feed_pitch / 2 + $offset, $feed_pitch)}]

    for {set x_um $start} {$x_um * $dbu < [$die xMax]} {set x_um [expr {$x_um + $feed_pitch}]} {
        for {set y_um $start} {$y_um * $dbu < [$die yMax]} {set y_um [expr {$y_um + $feed_pitch}]} {
            set x [expr {round($x_um * $dbu)}]
            set y [expr {round($y_um * $dbu)}]

            # strap under the point, as the feed-point model takes it
            set crossing [lsort -real -index 0 [lmap box $m7 {
                lassign $box x0 y0 x1 y1
                if {$y0 > $y || $y1 < $y} continue
                list [expr {abs(($x0 + $x1) / 2 - $x)}] [expr {($x0 + $x1) / 2}]
            }]]
            if {![llength $crossing] || [lindex $crossing 0 0] > $feed_pitch * $dbu / 2} continue
            set centre [lindex $crossing 0 1]

            # macro under the point
            set macro ""
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMin] - $halo <= $centre && $centre <= [$box xMax] + $halo &&
                    [$box yMin] - $halo <= $y && $y <= [$box yMax] + $halo} {
                    set macro $inst
                    break
                }
            }
            if {$macro eq ""} continue

            # across the macro and its halo, and over whole M7 straps at the ends
            set x0 [expr {[[$macro getBBox] xMin] - $halo}]
            set x1 [expr {[[$macro getBBox] xMax] + $halo}]
            foreach entry $crossing {
                set strap_x [lindex $entry 1]
                if {$strap_x + $landing_half > $x0 && $strap_x - $landing_half < $x1} {
                    set x0 [expr {min($x0, $strap_x - $landing_half)}]
                    set x1 [expr {max($x1, $strap_x + $landing_half)}]
                }
            }
            set y0 [expr {$y - $landing_half}]
            set y1 [expr {$y + $landing_half}]

            # A point on or beside an M6 strap of either rail gets no landing: its own rail's
            # crossing is already there, and the other's would be shorted.
            set near {}
            set spacing [expr {round([dict get $m6_strap spacing] * $dbu)}]
            foreach {rail boxes} [list own $own other $others] {
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 < $x1 + $spacing && $bx1 > $x0 - $spacing && $by0 < $y1 + $spacing && $by1 > $y0 - $spacing} {
                        lappend near $rail
                        break
                    }
                }
            }
            if {[llength $near]} {
                puts "feed landings: $net_name at ([format %.3f $x_um], [format %.3f $y_um]) left out, M6 of rails $near within [dict get $m6_strap spacing] um"
                continue
            }
            puts "feed landings: $net_name at ([format %.3f [expr {double($centre) / $dbu}]], [format %.3f $y_um]) over [$macro getName],\
                x [format %.3f [expr {double($x0) / $dbu}]] to [format %.3f [expr {double($x1) / $dbu}]]"
            odb::dbSBox_create $wire [$tech findLayer M6] $x0 $y0 $x1 $y1 STRIPE

            # cut arrays up to M7 and down to M5
            foreach entry $crossing {
                set strap_x [lindex $entry 1]
                if {$strap_x - $landing_half >= $x0 && $strap_x + $landing_half <= $x1} {
                    odb::dbSBox_create $wire $via_m7 [expr {round($strap_x)}] $y STRIPE
                }
            }
            foreach box $m5 {
                lassign $box bx0 by0 bx1 by1
                set strap_x [expr {($bx0 + $bx1) / 2}]
                if {$strap_x - ($bx1 - $bx0) / 2 < $x0 || $strap_x + ($bx1 - $bx0) / 2 > $x1 || $by0 > $y0 || $by1 < $y1} continue
                if {![dict exists $via_m5 [expr {$bx1 - $bx0}]]} continue
                odb::dbSBox_create $wire [dict get $via_m5 [expr {$bx1 - $bx0}]] [expr {round($strap_x)}] $y STRIPE
            }
            incr landing_count
        }
    }
}
puts "feed landings: $landing_count"

# Straps of one rail across the staging macro
# At the 1.1 GHz grade the staging macro had the worst drop on VDD (17.6 mV against 17.5 on the
# routed release 1.2 with the grade's power): cells beside it stood at 12 mV, so about 5.5 mV was
# spent between the mesh and the macro's own M5 straps, and the rest in spreading its current
# from VDD feed columns 17 and 23 um away. No VDD feed point lies over the macro. The gaps between
# the M6 shapes over the macro nearest its centre, up to staging_straps' count, take straps of its
# width, as many as fit, with cut arrays to every M7 strap of the rail that they cross and to every
# M5 strap under them. With reach "feed" a strap runs from the nearest
# feed column west of the macro to the nearest east of it; with reach "macro" it ends at the
# rail's nearest M7 straps beyond the halo. In trials on the routed layout at 909 ps, straps in
# the two gaps nearest the centre took the worst VDD drop from 17.7 to 16.4 mV ending beyond the
# halo and to 16.2 mV reaching the feed columns, which took the grid's share of the M6 tracks over
# logic to 20.5%, over its limit. Straps of 2 um broke the kit's M6 width rule, so the gaps take
# straps of the grid's width, five in all, for the same 16.4 mV.
proc via_rows {width via_size pitch} {
    # centres of cut arrays of size via_size stacked across a strap of the given width
    set count [expr {max(1, int(floor(($width - $via_size) / $pitch)) + 1)}]
    set first [expr {-($count - 1) * $pitch / 2.0}]
    set rows {}
    for {set i 0} {$i < $count} {incr i} {
        lappend rows [expr {round($first + $i * $pitch)}]
    }
    return $rows
}

set staging_inst ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $staging_macro [$inst getName]]} {
        set staging_inst $inst
    }
}
if {$staging_inst eq ""} {
    error "feed landings: no macro matches the staging macro $staging_macro"
}
set staging_net [$block findNet [dict get $staging_straps net]]
set strap_max [expr {round([dict get $staging_straps width] * $dbu)}]
set strap_min [expr {round([dict get $staging_straps min_width] * $dbu)}]
set spacing [expr {round([dict get $m6_strap spacing] * $dbu)}]
set box [$staging_inst getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]

# feed columns of the rail: the M7 strap nearest each point of the array, as the landings take them
set rail_offset [expr {[dict get $staging_straps net] eq $power_net ? 0.0 : $vss_feed_offset}]
set start [expr {fmod($feed_pitch / 2 + $rail_offset, $feed_pitch)}]
set m7 [strap_boxes $staging_net M7]
set columns {}
for {set x_um $start} {$x_um * $dbu < [$die xMax]} {set x_um [expr {$x_um + $feed_pitch}]} {
    set x [expr {round($x_um * $dbu)}]
    set nearest [lindex [lsort -real -index 0 [lmap strap $m7 {
        lassign $strap x0 y0 x1 y1
        list [expr {abs(($x0 + $x1) / 2 - $x)}] [expr {($x0 + $x1) / 2}]
    }]] 0]
    if {[lindex $nearest 0] <= $feed_pitch * $dbu / 2} {
        lappend columns [lindex $nearest 1]
    }
}
set west [lindex [lsort -integer [lmap c $columns { expr {$c < [$box xMin] ? $c : [continue]} }]] end]
set east [lindex [lsort -integer [lmap c $columns { expr {$c > [$box xMax] ? $c : [continue]} }]] 0]
if {$west eq "" || $east eq ""} {
    error "feed landings: no feed column of [$staging_net getName] on both sides of the staging macro"
}
# With reach "macro", the straps end at the rail's nearest M7 straps beyond the macro's halo
# instead, which keeps them off the logic's M6 tracks.
if {[dict get $staging_straps reach] eq "macro"} {
    set halo_west [expr {[$box xMin] - $halo}]
    set halo_east [expr {[$box xMax] + $halo}]
    set beyond_west {}
    set beyond_east {}
    foreach strap $m7 {
        lassign $strap sx0 sy0 sx1 sy1
        set strap_x [expr {($sx0 + $sx1) / 2}]
        if {$strap_x + $landing_half <= $halo_west} { lappend beyond_west $strap_x }
        if {$strap_x - $landing_half >= $halo_east} { lappend beyond_east $strap_x }
    }
    set west [lindex [lsort -integer $beyond_west] end]
    set east [lindex [lsort -integer $beyond_east] 0]
}
set x0 [expr {$west - $landing_half}]
set x1 [expr {$east + $landing_half}]

# free M6 between the shapes of any net that overlap the strap's span
set taken {}
foreach other [$block getNets] {
    if {[$other getSigType] ni {POWER GROUND}} continue
    foreach shape [strap_boxes $other M6] {
        lassign $shape bx0 by0 bx1 by1
        if {$bx1 > $x0 - $spacing && $bx0 < $x1 + $spacing} {
            lappend taken [list $by0 $by1]
        }
    }
}
set taken [lsort -integer -index 0 $taken]
set free_from [$box yMin]
set gaps {}
foreach span [concat $taken [list [list [$box yMax] [$box yMax]]]] {
    lassign $span by0 by1
    set low [expr {$free_from + $spacing}]
    set high [expr {min($by0, [$box yMax]) - $spacing}]
    if {$high - $low >= $strap_min} {
        lappend gaps [list $low $high]
    }
    set free_from [expr {max($free_from, $by1)}]
}

# the gaps nearest the macro's centre, as many as staging_straps asks
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
set gaps [lrange [lsort -command [list apply {{centre a b} {
    expr {abs([lindex $a 0] + [lindex $a 1] - 2 * $centre) < abs([lindex $b 0] + [lindex $b 1] - 2 * $centre) ? -1 : 1}
}} $centre_y] $gaps] 0 [expr {[dict get $staging_straps count] - 1}]]
set staging_wire [odb::dbSWire_create $staging_net ROUTED]
set m7_width [expr {round([dict get $m7_strap width] * $dbu)}]
set core_m5_width [expr {round([dict get $m5_strap width] * $dbu)}]
set macro_m5_width [expr {round([dict get $macro_m5_strap width] * $dbu)}]
set staging_via_m7 [grid_via $staging_net M6 $m7_width]
set staging_via_m5 [dict create $core_m5_width [grid_via $staging_net M5 $core_m5_width] \
    $macro_m5_width [grid_via $staging_net M5 $macro_m5_width]]
set via_pitch [expr {round(([dict get $m7_strap width] + 0.08) * $dbu)}]
set staging_count 0
# Each gap takes as many straps of the width as fit at the grid's M6 spacing, since the kit's
# rule M6.W.2 bars M6 wider than 0.64 um across its direction.
foreach gap $gaps {
    lassign $gap low high
    set count [expr {max(1, ($high - $low + $spacing) / ($strap_max + $spacing))}]
    set width [expr {min($strap_max, $high - $low)}]
    set width [expr {$width - $width % 2}]
    set pitch [expr {$width + $spacing}]
    set first [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]
    for {set strap_index 0} {$strap_index < $count} {incr strap_index} {
        set y [expr {$first + $strap_index * $pitch}]
        set y0 [expr {$y - $width / 2}]
        set y1 [expr {$y + $width / 2}]
        odb::dbSBox_create $staging_wire [$tech findLayer M6] $x0 $y0 $x1 $y1 STRIPE
        set rows [via_rows $width $m7_width $via_pitch]
        foreach strap $m7 {
            lassign $strap sx0 sy0 sx1 sy1
            set strap_x [expr {($sx0 + $sx1) / 2}]
            if {$strap_x - $landing_half < $x0 || $strap_x + $landing_half > $x1 || $sy0 > $y0 || $sy1 < $y1} continue
            foreach row $rows {
                odb::dbSBox_create $staging_wire $staging_via_m7 $strap_x [expr {$y + $row}] STRIPE
            }
        }
        foreach strap [strap_boxes $staging_net M5] {
            lassign $strap sx0 sy0 sx1 sy1
            set strap_width [expr {$sx1 - $sx0}]
            if {![dict exists $staging_via_m5 $strap_width] || $sx0 < $x0 || $sx1 > $x1 || $sy0 > $y0 || $sy1 < $y1} continue
            foreach row $rows {
                odb::dbSBox_create $staging_wire [dict get $staging_via_m5 $strap_width] [expr {($sx0 + $sx1) / 2}] [expr {$y + $row}] STRIPE
            }
        }
        puts "feed landings: [$staging_net getName] strap of [format %.3f [expr {double($width) / $dbu}]] um at y [format %.3f [expr {double($y) / $dbu}]]\
            across [$staging_inst getName], x [format %.3f [expr {double($x0) / $dbu}]] to [format %.3f [expr {double($x1) / $dbu}]]"
        incr staging_count
    }
}
if {$staging_count == 0} {
    error "feed landings: no gap over the staging macro takes a strap of [dict get $staging_straps min_width] um"
}
puts "feed landings: $staging_count straps across the staging macro"
