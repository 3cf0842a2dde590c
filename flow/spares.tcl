set stage_input 7_stitch
source flow/load.tcl
source flow/figures.tcl
clear_figures 7_spares

set db [ord::get_db]
set outline [core_outline]
set clock_net [[$block findBTerm $clock_port] getNet]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# kinds
set kinds {}
foreach {kind name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare kind $kind has no master $name"
    }
    dict set kinds $kind [list $master $count]
}
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    error "no tie cell $spare_tie_cell"
}

proc um_box {box} {
    set dbu [[ord::get_db_block] getDefUnits]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# macros and the mouths of their channels
# Two macros side by side at most a channel apart leave a gap whose wires leave it southward, so
# the gap and a channel's depth below it take no island.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [um_box [$inst getBBox]]
    }
}
set clearance $spare_macro_clearance
set keepouts {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
foreach west $macros {
    lassign $west wx0 wy0 wx1 wy1
    foreach east $macros {
        lassign $east ex0 ey0 ex1 ey1
        if {$ex0 < $wx1 || $ex0 - $wx1 > $macro_channel + 1e-3 || $ey0 >= $wy1 || $ey1 <= $wy0} continue
        lappend keepouts [list [expr {$wx1 - $clearance}] [expr {min($wy0, $ey0) - $clearance - $spare_channel_depth}] \
            [expr {$ex0 + $clearance}] [expr {max($wy1, $ey1)}]]
    }
}

# fences
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [um_box $box] [$block findGroup [$region getName]]]
    }
}

# logic cells by unit
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_TIELOW CORE_TIEHIGH}} continue
    set box [$inst getBBox]
    regexp {^([^./]+)} [$inst getName] - unit
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit]
}

# island size
set width 0.0
foreach {kind name count} $spare_mix {
    set master [lindex [dict get $kinds $kind] 0]
    set width [expr {$width + $count * [$master getWidth] / double($dbu)}]
}
set island_width [expr {$width / $spare_island_rows + 1.5}]
set island_height [expr {$spare_island_rows * $row_height}]
set edge 2.0

proc island_box {x y} {
    global island_width island_height
    list [expr {$x - $island_width / 2}] [expr {$y - $island_height / 2}] \
        [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]
}

# true when an island centred at x y keeps clear of the keepouts, the notch, fence edges and
# the other islands
proc island_fits {x y spacing} {
    global outline keepouts fences islands edge island_width island_height
    set box [island_box $x $y]
    lassign $box x0 y0 x1 y1
    if {$x0 < [dict get $outline x0] + $edge || $y0 < [dict get $outline y0] + $edge
            || $x1 > [dict get $outline x1] - $edge || $y1 > [dict get $outline y1] - $edge} {
        return 0
    }
    if {$x1 > [dict get $outline notch_x] - $edge && $y1 > [dict get $outline notch_y] - $edge} {
        return 0
    }
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            return 0
        }
    }
    foreach fence $fences {
        lassign [lindex $fence 0] fx0 fy0 fx1 fy1
        set inside [expr {$x0 >= $fx0 + 0.5 && $y0 >= $fy0 + 0.5 && $x1 <= $fx1 - 0.5 && $y1 <= $fy1 - 0.5}]
        if {!$inside && [overlaps $box [list [expr {$fx0 - 0.5}] [expr {$fy0 - 0.5}] [expr {$fx1 + 0.5}] [expr {$fy1 + 0.5}]]]} {
            return 0
        }
    }
    foreach island $islands {
        lassign $island ix iy
        if {abs($ix - $x) < $island_width + $spacing && abs($iy - $y) < $island_height + $spacing} {
            return 0
        }
    }
    return 1
}

# nearest place that fits, searched in rings of 1 um out to reach
proc nearest_fit {x y reach spacing} {
    if {[island_fits $x $y $spacing]} {
        return [list $x $y]
    }
    for {set ring 1} {$ring <= $reach} {incr ring} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set candidate [list [expr {$x + $dx}] [expr {$y + $dy}]]
                if {[island_fits {*}$candidate $spacing]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance {*}$candidate]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return {}
}

# unit that holds most of the logic cells within half a pitch
proc main_unit {x y} {
    global logic spare_pitch
    set half [expr {$spare_pitch / 2}]
    set counts {}
    foreach cell $logic {
        lassign $cell cx cy unit
        if {abs($cx - $x) <= $half && abs($cy - $y) <= $half} {
            dict incr counts $unit
        }
    }
    set best ""
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# grid islands
# A grid point that does not fit moves to the nearest place within a third of the pitch that does.
set islands {}
set span_x [expr {[dict get $outline x1] - [dict get $outline x0]}]
set span_y [expr {[dict get $outline y1] - [dict get $outline y0]}]
set columns [expr {max(1, round($span_x / $spare_pitch))}]
set grid_rows [expr {max(1, round($span_y / $spare_pitch))}]
set reach [expr {int($spare_pitch / 3)}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[dict get $outline x0] + ($column + 0.5) * $span_x / $columns}]
        set y [expr {[dict get $outline y0] + ($row + 0.5) * $span_y / $grid_rows}]
        set place [nearest_fit $x $y $reach 2.0]
        if {$place eq ""} continue
        set unit [main_unit {*}$place]
        lappend islands [list {*}$place [expr {$unit in $spare_units}] grid $unit]
    }
}

# unit islands
# Each goes to the densest bins of its unit's cells, half a pitch square, clear of the other
# islands by a third of the pitch.
set bin [expr {$spare_pitch / 2}]
foreach unit $spare_units {
    set bins {}
    foreach cell $logic {
        lassign $cell cx cy cell_unit
        if {$cell_unit ne $unit} continue
        dict incr bins [list [expr {int(floor($cx / $bin))}] [expr {int(floor($cy / $bin))}]]
    }
    set added 0
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $bins] {
        if {$added >= $spare_unit_islands} break
        lassign $key bx by
        set place [nearest_fit [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}] [expr {int($bin)}] $reach]
        if {$place eq ""} continue
        lappend islands [list {*}$place 1 $unit $unit]
        incr added
    }
    if {$added < $spare_unit_islands} {
        error "unit $unit got $added of $spare_unit_islands spare islands"
    }
}

# rows by height, and the fixed cells in them
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master getType] in {CORE_WELLTAP ENDCAP} || [$inst getPlacementStatus] in {FIRM LOCKED})} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Packs cells from x along one row, past the fixed cells, and returns where the next one starts.
proc place_in_row {inst row x} {
    global taken site
    set box [$row getBBox]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {[$box xMin] + (($x1 - [$box xMin] + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    if {$x + $width > [$box xMax]} {
        error "[$inst getName] runs past the end of [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return [expr {$x + $width}]
}

proc row_under {y x0 x1} {
    global rows_at
    if {![dict exists $rows_at $y]} {
        return NULL
    }
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return NULL
}

# islands
file mkdir $flow_dir/reports
set csv [open $flow_dir/reports/spares.csv w]
puts $csv "# spare cells written by the 7_spares stage (flow/spares.tcl) and copied by make spare-list, lower-left corners in um"
puts $csv "instance,master,island,x_um,y_um"
set island_index 0
set island_kinds {}
set spare_cells {}
set dont_touch_cells {}
set tie_nets {}
set gate_count 0
set flop_count 0
set tie_count 0
set dense_count 0
set spare_area 0.0
foreach island $islands {
    incr island_index
    lassign $island centre_x centre_y dense
    set tag [format "spare_i%02d" $island_index]
    incr dense_count $dense

    # cells and their constant inputs
    set register_side [expr {[lindex $island 3] eq $register_unit}]
    foreach fence $fences {
        if {[overlaps [island_box $centre_x $centre_y] [lindex $fence 0]]} {
            set register_side 1
        }
    }
    set cells {}
    set present {}
    foreach {kind name base} $spare_mix {
        set count $base
        if {$dense && [dict exists $spare_dense_scale $kind]} {
            set count [expr {round($count * [dict get $spare_dense_scale $kind])}]
        }
        if {$register_side && [dict exists $spare_register_scale $kind]} {
            set count [expr {round($count * [dict get $spare_register_scale $kind])}]
        }
        if {$count > 0} {
            lappend present $kind
        }
        set master [lindex [dict get $kinds $kind] 0]
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
            set low_pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } else {
                    lappend low_pins [$inst findITerm [$mterm getName]]
                }
            }
            lappend cells [list $inst $low_pins]
            if {$kind eq "flop"} {
                incr flop_count
            } else {
                incr gate_count
                lappend dont_touch_cells [$inst getName]
            }
        }
    }
    dict set island_kinds $island_index [list $centre_x $centre_y $present]

    # tie cells, each placed beside the first cell that it feeds
    set order {}
    set tie_index 0
    set fed 0
    foreach cell $cells {
        lassign $cell inst low_pins
        lappend order $inst
        foreach iterm $low_pins {
            if {$fed % $spare_tie_fanout == 0} {
                incr tie_index
                set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$tie_index]
                set net [odb::dbNet_create $block ${tag}_low_$tie_index]
                [$tie findITerm L] connect $net
                lappend order $tie
                lappend dont_touch_cells [$tie getName]
                lappend tie_nets [$net getName]
                incr tie_count
            }
            $iterm connect $net
            incr fed
        }
    }

    # rows
    # Cells fill the rows from south to north, each row to an equal share of the island's width.
    set total 0
    foreach inst $order {
        incr total [[$inst getMaster] getWidth]
    }
    set share [expr {double($total) / $spare_island_rows}]
    set base_y [expr {round(($centre_y - $island_height / 2) * $dbu)}]
    set core_y0 [expr {round([dict get $outline y0] * $dbu)}]
    set base_y [expr {$core_y0 + (($base_y - $core_y0) / $row_step) * $row_step}]
    set start_x [expr {round($centre_x * $dbu - $share / 2)}]
    set row_index 0
    set filled 0
    set row [row_under $base_y [expr {$start_x - $dbu}] [expr {$start_x + round($island_width * $dbu)}]]
    set x $start_x
    foreach inst $order {
        if {$filled >= $share && $row_index < $spare_island_rows - 1} {
            incr row_index
            set filled 0
            set x $start_x
            set row [row_under [expr {$base_y + $row_index * $row_step}] [expr {$start_x - $dbu}] [expr {$start_x + round($island_width * $dbu)}]]
        }
        if {$row eq "NULL"} {
            error "$tag at [format {%.2f %.2f} $centre_x $centre_y] um has no row under it"
        }
        set x [place_in_row $inst $row $x]
        incr filled [[$inst getMaster] getWidth]
    }

    # fence membership, records
    set island_box [island_box $centre_x $centre_y]
    foreach fence $fences {
        lassign $fence box group
        if {[overlaps $island_box $box]} {
            foreach inst $order {
                $group addInst $inst
            }
        }
    }
    foreach inst $order {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $csv [format "%s,%s,%d,%.3f,%.3f" [$inst getName] [$master getName] $island_index \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend spare_cells $inst
    }
    puts [format "%s: %.2f %.2f um, %s%s, %d cells" $tag $centre_x $centre_y [lindex $island 3] \
        [expr {$dense ? ", dense" : ""}] [llength $order]]
}
close $csv

# Gates and tie cells are held against every repair. The flops are held only once the clock tree
# is built, because the tree builder leaves out a held sink.
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $tie_nets]
global_connect

# reach of each kind
# The largest Manhattan distance from a logic cell's centre to the centre of the nearest island
# that has the kind.
set reach_by_set {}
foreach kind [dict keys $kinds] {
    set holders [lsort -integer [dict keys [dict filter $island_kinds script {index value} {
        expr {$kind in [lindex $value 2]}
    }]]]
    if {![llength $holders]} {
        error "no island has a spare $kind"
    }
    if {![dict exists $reach_by_set $holders]} {
        set centres [lmap index $holders { lrange [dict get $island_kinds $index] 0 1 }]
        set worst 0.0
        foreach cell $logic {
            lassign $cell cx cy
            set nearest Inf
            foreach centre $centres {
                lassign $centre ix iy
                set distance [expr {abs($cx - $ix) + abs($cy - $iy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
            }
        }
        dict set reach_by_set $holders $worst
    }
    record_figure 7_spares reach_${kind}_um [format %.1f [dict get $reach_by_set $holders]]
}

# counts and area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
record_figure 7_spares islands [llength $islands]
record_figure 7_spares dense_islands $dense_count
record_figure 7_spares spare_gates $gate_count
record_figure 7_spares spare_flops $flop_count
record_figure 7_spares tie_cells $tie_count
record_figure 7_spares spare_area_um2 [format %.1f $spare_area]
record_figure 7_spares spare_area_percent [format %.2f [expr {100.0 * $spare_area / $cell_area}]]
puts [format "spares: %d islands, %d gates, %d flops, %d tie cells, %.1f um2" \
    [llength $islands] $gate_count $flop_count $tie_count $spare_area]

write_db $flow_dir/7_spares.odb
write_def $flow_dir/7_spares.def
