set stage_input 2_macros
source flow/load.tcl

# ports by pattern, in the order of the patterns and by bus index within each
proc ports_matching {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set found {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $names $pattern]
        foreach name [lsort -dictionary $matched] {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    if {![llength $found]} {
        error "no port matches $patterns"
    }
    return $found
}

# track coordinates of a layer across its preferred direction, in um
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set values [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    lmap value $values { expr {double($value) / [$block getDefUnits]} }
}

# ports spread evenly over the tracks from low to high
proc spread_on_tracks {names low high tracks} {
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend usable $track
        }
    }
    if {[llength $usable] < [llength $names]} {
        error [format "%d ports need tracks between %.2f and %.2f um, which has %d" \
            [llength $names] $low $high [llength $usable]]
    }
    set positions {}
    set step [expr {double([llength $usable]) / [llength $names]}]
    for {set index 0} {$index < [llength $names]} {incr index} {
        lappend positions [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    }
    return $positions
}

set outline [core_outline]
set pin_depth 0.24
set corner_space 2.0
set tech [$block getTech]
set side_width [expr {double([[$tech findLayer $side_pin_layer] getWidth]) / $dbu}]
set bottom_width [expr {double([[$tech findLayer $bottom_pin_layer] getWidth]) / $dbu}]

# Pins stay in the margin between die and core, clear of every rail and strap of the grid.
if {$pin_depth > $core_margin} {
    error "pins of $pin_depth um reach into the core, which starts $core_margin um inside the die"
}

# Macros of the west part block M1 to M4, so the west pins stand in the band between the macro
# row along the north edge and, in the derivative, the row along the south edge.
set middle [expr {([dict get $outline y0] + [dict get $outline y1]) / 2}]
set row_base [dict get $outline y1]
set south_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < [dict get $outline notch_x] * $dbu} {
        set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
        set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
        if {$top > $middle} {
            set row_base [expr {min($row_base, $bottom)}]
        } elseif {$south_top eq "" || $top > $south_top} {
            set south_top $top
        }
    }
}
set band_top [expr {$row_base - $macro_halo - $corner_space}]
set band_bottom [expr {$south_top eq "" ? $corner_space : $south_top + $macro_halo + $corner_space}]

# west edge
set names [ports_matching $west_pins]
set positions [spread_on_tracks $names $band_bottom $band_top [track_positions $side_pin_layer]]
foreach name $names y $positions {
    place_pin -pin_name $name -layer $side_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $side_width]
}
puts [format "west edge: %d pins from %.2f to %.2f um" [llength $names] [lindex $positions 0] [lindex $positions end]]

# south edge
set names [concat [ports_matching $section_pins] [ports_matching $encoder_pins]]
set core_width [expr {[dict get $outline x1] - [dict get $outline x0]}]
lassign $south_pin_span start end
set positions [spread_on_tracks $names [expr {[dict get $outline x0] + $start * $core_width}] \
    [expr {[dict get $outline x0] + $end * $core_width}] [track_positions $bottom_pin_layer]]
foreach name $names x $positions {
    place_pin -pin_name $name -layer $bottom_pin_layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $bottom_width $pin_depth]
}
puts [format "south edge: %d pins from %.2f to %.2f um" [llength $names] [lindex $positions 0] [lindex $positions end]]

# notch inner edge
# The router takes the notch for a wide obstruction, so these pins stop short of the edge by the
# M4 spacing to wide metal, 0.072 um. A pin that reaches the edge leaves a short and an end-of-line
# marker there that no wire mends.
set notch_inset 0.072
set edge_x [expr {[dict get $outline die_notch_x] - $notch_inset}]
set names [ports_matching $notch_pins]
set positions [spread_on_tracks $names [expr {[dict get $outline die_notch_y] + $corner_space}] \
    [expr {[dict get $outline die_y1] - $corner_space}] [track_positions $side_pin_layer]]
foreach name $names y $positions {
    place_pin -pin_name $name -layer $side_pin_layer -location [list [expr {$edge_x - $pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $side_width]
}
puts [format "notch edge: %d pins from %.2f to %.2f um" [llength $names] [lindex $positions 0] [lindex $positions end]]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports left without a pin: $unplaced"
}

write_db $flow_dir/3_pins.odb
write_def $flow_dir/3_pins.def
