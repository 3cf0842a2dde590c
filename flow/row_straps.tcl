# The macro row's M6 straps end at the row's east halo
# pdngen draws them across the whole west part, over the register unit's column too, and there
# they took the grid's share of the M6 tracks over logic to 20.2% in release 3.0's outline. The
# register unit draws little current and keeps the core grid's straps. Each row strap is cut back
# to the row, and its cut arrays east of that end are removed.

proc row_strap_trim {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set outline [core_outline]
    set halo [expr {round($::macro_halo * $dbu)}]
    set width [expr {round([dict get $::m6_row_strap width] * $dbu)}]
    set step [expr {round(([dict get $::m6_row_strap width] + [dict get $::m6_row_strap spacing]) * $dbu)}]
    set pitch [expr {round([dict get $::m6_row_strap pitch] * $dbu)}]
    set first [expr {[$core yMin] + round([dict get $::m6_row_strap offset] * $dbu)}]

    # the row's east end: the macros above the notch's edge
    set row_east 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMax] > [dict get $outline notch_y] * $dbu} {
            set row_east [expr {max($row_east, [$box xMax] + $halo)}]
        }
    }
    if {$row_east == 0} {
        error "row straps: no macro of the row was found"
    }

    # centre lines of the row straps of both rails
    set centres {}
    for {set index 0} {$index < [dict get $::m6_row_strap count]} {incr index} {
        lappend centres [expr {$first + $index * $pitch}] [expr {$first + $index * $pitch + $step}]
    }

    set trimmed 0
    set removed 0
    foreach net_name [list $::power_net $::ground_net] {
        set net [$block findNet $net_name]
        foreach wire [$net getSWires] {
            set spans {}
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne "M6" || [$box getDY] != $width} continue
                if {[lsearch -exact $centres [expr {([$box yMin] + [$box yMax]) / 2}]] < 0 || [$box xMax] <= $row_east} continue
                lappend spans [list [$box xMin] [$box yMin] [$box yMax] [$box getWireShapeType]]
                odb::dbSBox_destroy $box
                incr trimmed
            }
            foreach span $spans {
                lassign $span x0 y0 y1 shape
                if {$x0 < $row_east} {
                    odb::dbSBox_create $wire [[$block getTech] findLayer M6] $x0 $y0 $row_east $y1 $shape
                }
            }
            # cut arrays to M5 and M7 on the removed part
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"M6" ni $layers} continue
                lassign [$box getViaXY] vx vy
                if {$vx <= $row_east} continue
                foreach centre $centres {
                    if {abs($vy - $centre) < $width / 2} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    if {$trimmed < 2 * [dict get $::m6_row_strap count]} {
        error "row straps: $trimmed straps reached past the row, [expr {2 * [dict get $::m6_row_strap count]}] planned"
    }
    puts [format "row straps: %d cut back to x = %.3f um, %d cut arrays removed" $trimmed [expr {double($row_east) / $dbu}] $removed]
}

row_strap_trim
