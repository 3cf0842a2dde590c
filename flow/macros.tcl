set stage_input 1_floorplan
source flow/load.tcl

# the one macro whose name fits a pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# true when the signal pins of a master lie on its west half in R0
proc pins_face_west {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    expr {$sum / $count < [$master getWidth] / 2.0}
}

# database units to micrometres
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# Places a macro with its top at or below top. place_macro moves it onto the pin tracks, which can
# lift it over that line or onto its neighbour, so each try steps one M4 track lower.
proc place_under {inst x top orient} {
    set block [ord::get_db_block]
    set step [um [[[$block getTech] findLayer M4] getPitch]]
    set y [expr {$top - [um [[$inst getMaster] getHeight]]}]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient}]} {
            if {[um [[$inst getBBox] yMax]] <= $top + 1e-6} {
                $inst setPlacementStatus FIRM
                return
            }
        }
        set y [expr {$y - $step}]
    }
    error "[$inst getName] found no place under $top um"
}

# Places a macro with its bottom at or above bottom, stepping one M4 track higher on each try.
proc place_over {inst x bottom orient} {
    set block [ord::get_db_block]
    set step [um [[[$block getTech] findLayer M4] getPitch]]
    set y $bottom
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient}]} {
            if {[um [[$inst getBBox] yMin]] >= $bottom - 1e-6} {
                $inst setPlacementStatus FIRM
                return
            }
        }
        set y [expr {$y + $step}]
    }
    error "[$inst getName] found no place over $bottom um"
}

set outline [core_outline]
set height [dict get $outline y1]
set halo [expr {round($macro_halo * $dbu)}]

# dynamic-table row
# Columns pair up west to east, and the west member of each pair is mirrored so that both face
# the channel between them. A column of two macros is stacked from the north edge down.
set row_base [expr {$height - $macro_row_depth}]
set x [dict get $outline x0]
set column_index 0
foreach column $macro_row_columns {
    set facing_east [expr {$column_index % 2 == 0}]
    set top $height
    set column_width 0.0
    foreach pattern $column {
        set inst [find_macro $pattern]
        set master [$inst getMaster]
        set west [pins_face_west $master]
        set orient [expr {$west == $facing_east ? "MY" : "R0"}]
        place_under $inst $x $top $orient
        # halo
        odb::dbBox_create $inst $halo $halo $halo $halo
        set bottom [um [[$inst getBBox] yMin]]
        set top [expr {$bottom - $macro_stack_gap}]
        set column_width [expr {max($column_width, [um [$master getWidth]])}]
    }
    set lowest [expr {$row_base - ([llength $column] - 1) * $macro_stack_gap - 0.1}]
    if {$bottom < $lowest} {
        error [format "column %d reaches down to %.3f um, below the row base at %.3f um" $column_index $bottom $row_base]
    }
    set gap [expr {$facing_east ? $macro_channel : $macro_back_gap}]
    set x [expr {$x + $column_width + $gap}]
    incr column_index
}
set row_end [expr {$x - $macro_back_gap}]
if {$row_end + $macro_halo + $register_region_gap >= [dict get $outline notch_x]} {
    error [format "the macro row ends at %.2f um and leaves no room before the notch at %.2f um" \
        $row_end [dict get $outline notch_x]]
}

# south row
# The derivative's metadata and bucket macros stand on the core's south edge from its west
# corner, paired as in the north row, one macro a column.
if {[info exists south_row_columns]} {
    set x [dict get $outline x0]
    set column_index 0
    foreach column $south_row_columns {
        set facing_east [expr {$column_index % 2 == 0}]
        set inst [find_macro $column]
        set master [$inst getMaster]
        set orient [expr {[pins_face_west $master] == $facing_east ? "MY" : "R0"}]
        place_over $inst $x [dict get $outline y0] $orient
        # halo
        odb::dbBox_create $inst $halo $halo $halo $halo
        if {[um [[$inst getBBox] yMax]] > [dict get $outline y0] + $south_row_depth + 0.1} {
            error [format "%s reaches above the south row's depth of %.1f um" [$inst getName] $south_row_depth]
        }
        set gap [expr {$facing_east ? $south_row_channel : $macro_back_gap}]
        set x [expr {$x + [um [$master getWidth]] + $gap}]
        incr column_index
    }
    puts [format "south row from %.2f to %.2f um" [dict get $outline x0] [expr {$x - $macro_back_gap}]]
}

# literal staging macro
# It draws the most current of the narrow arm, so it is centred on a feed point of the VSS array,
# the easternmost one whose VDD columns on both sides lie on the die. A macro fed from one side
# (at the arm's end, where the VDD column falls off the die) was estimated over the drop limit.
set inst [find_macro $staging_macro]
set master [$inst getMaster]
set orient [expr {[pins_face_west $master] ? "R0" : "MY"}]
set staging_width [um [$master getWidth]]
set staging_height [um [$master getHeight]]
set feed_column [expr {$feed_pitch / 2 + $vss_feed_offset}]
while {$feed_column + $feed_pitch + $staging_width / 2 + $macro_halo <= [dict get $outline x1] &&
       $feed_column + $feed_pitch + $feed_pitch / 2 <= [dict get $outline die_x1]} {
    set feed_column [expr {$feed_column + $feed_pitch}]
}
set feed_row [expr {$feed_pitch / 2 + $vss_feed_offset}]
set staging_top [expr {min($feed_row + $staging_height / 2, [dict get $outline notch_y])}]
place_under $inst [expr {$feed_column - $staging_width / 2}] $staging_top $orient
# halo
odb::dbBox_create $inst $halo $halo $halo $halo

# register unit region
# The fence spans the gap between the macro row and the notch edge, where the AXI4-Lite pins
# stand, and holds the register unit's cells alone.
set region_x0 [expr {$row_end + $macro_halo + $register_region_gap}]
set region_x1 [dict get $outline notch_x]
set region [odb::dbRegion_create $block $register_unit]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($row_base * $dbu)}] \
    [expr {round($region_x1 * $dbu)}] [expr {round($height * $dbu)}]
set group [odb::dbGroup_create $region $register_unit]
set members 0
foreach inst [$block getInsts] {
    if {[string match "${register_unit}\[./\]*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "register region %.2f to %.2f um, %.2f to %.2f um, %d cells" \
    $region_x0 $region_x1 $row_base $height $members]

write_db $flow_dir/2_macros.odb
write_def $flow_dir/2_macros.def
