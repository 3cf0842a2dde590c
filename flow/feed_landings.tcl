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
