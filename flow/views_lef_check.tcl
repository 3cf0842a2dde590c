set lef $::env(VIEWS_LEF)
source flow/settings.tcl

read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
    puts "FAIL $lef holds no macro $design_top"
    exit 1
}
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

# outline
set points {}
set file [open $::env(VIEWS_OUTLINE)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line x y
    lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set x1 [tcl::mathfunc::max {*}$xs]
set y1 [tcl::mathfunc::max {*}$ys]
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
    lappend failures "SIZE [expr {double([$master getWidth]) / $dbu}] by [expr {double([$master getHeight]) / $dbu}] is not the die box"
}

proc inside {x y} {
    global points
    set crossings 0
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && (($ay > $y) != ($by > $y)) && $x < $ax} {
            incr crossings
        }
    }
    expr {$crossings % 2}
}

# the notch is the part of the die box outside the outline
set notch {}
foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
    if {$corner ni $points} {
        foreach point $points {
            lassign $point x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                lassign $corner cx cy
                set notch [list [expr {min($x, $cx)}] [expr {min($y, $cy)}] [expr {max($x, $cx)}] [expr {max($y, $cy)}]]
            }
        }
    }
}
if {![llength $notch]} {
    puts "FAIL the outline [join $points] has no notch"
    exit 1
}
lassign $notch nx0 ny0 nx1 ny1
set outline_area [expr {double($x1 - $x0) * ($y1 - $y0) - double($nx1 - $nx0) * ($ny1 - $ny0)}]

proc in_notch {box} {
    global nx0 ny0 nx1 ny1
    expr {[$box xMax] > $nx0 && [$box xMin] < $nx1 && [$box yMax] > $ny0 && [$box yMin] < $ny1}
}

# edges of the outline, each named by the side that it faces
set edges {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    set mx [expr {($ax + $bx) / 2.0}]
    set my [expr {($ay + $by) / 2.0}]
    if {$ax == $bx} {
        set facing [expr {[inside [expr {$mx + 1}] $my] ? "west" : "east"}]
    } else {
        set facing [expr {[inside [expr {$mx - 0.5}] [expr {$my + 1}]] ? "south" : "north"}]
    }
    if {$ax == $bx ? ($ax > $x0 && $ax < $x1) : ($ay > $y0 && $ay < $y1)} {
        set facing "notch, facing $facing"
    }
    lappend edges [list $facing [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc nearest_edge {box} {
    global edges
    set best {}
    foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        set dx [expr {max(0, max($ex0 - [$box xMax], [$box xMin] - $ex1))}]
        set dy [expr {max(0, max($ey0 - [$box yMax], [$box yMin] - $ey1))}]
        set gap [expr {hypot($dx, $dy)}]
        if {![llength $best] || $gap < [lindex $best 1]} {
            set best [list $name $gap]
        }
    }
    return $best
}

# pins
# A pin more than half a micron from the outline would leave the top no way in.
set sides [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        lappend supplies "$name $type"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {[in_notch $box]} {
                lappend failures "pin $name has a shape on $layer in the notch"
            }
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend failures "pin $name lies on $layer, above M7"
            }
            if {$type in {POWER GROUND}} continue
            lassign [nearest_edge $box] side gap
            if {$gap > 0.5 * $dbu} {
                lappend failures "pin $name lies [expr {$gap / $dbu}] um inside the outline"
            }
            set key [list $side $layer [format %.3f [expr {$gap / $dbu}]]]
            dict incr sides $key
        }
    }
    if {!$shapes} {
        lappend failures "pin $name has no shape"
    }
}
puts [format "lef %s: %d pins, supplies %s" [file tail $lef] [llength [$master getMTerms]] [join $supplies {, }]]
dict for {key count} $sides {
    lassign $key side layer gap
    puts [format "  pins  %-22s %-4s %4d, %s um from the edge" $side $layer $count $gap]
}

# obstructions
set layers [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend layers $layer $box
    if {[in_notch $box]} {
        lappend failures "an obstruction on $layer covers part of the notch"
    }
}
foreach level {1 2 3 4 5 6 7} {
    if {![dict exists $layers M$level]} {
        lappend failures "M$level has no obstruction"
    }
}
dict for {layer boxes} $layers {
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {[string match M* $layer] && abs($area - $outline_area) > 1} {
        lappend failures "the obstructions on $layer cover [expr {$area / $dbu / $dbu}] um2, the outline [expr {$outline_area / $dbu / $dbu}]"
    }
    puts [format "  obs   %-8s %3d rectangles, %10.1f um2" $layer [llength $boxes] [expr {$area / $dbu / $dbu}]]
}

# the macro placed in a scratch design
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip views_scratch]
$block setDieArea [odb::Rect [expr {-50 * $dbu}] [expr {-50 * $dbu}] [expr {$x1 + 50 * $dbu}] [expr {$y1 + 50 * $dbu}]]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM
set placed [$inst getBBox]
set reached 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getBBox] xMax] > [$placed xMax]} {
        lappend failures "pin [[$iterm getMTerm] getName] leaves the placed instance"
    }
    incr reached
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts [format "  placed %s in %s at (0, 0) with %d pins, box %.3f %.3f %.3f %.3f, notch %.3f %.3f %.3f %.3f free" \
    [$inst getName] [$block getName] $reached {*}[lmap value [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] \
    { expr {double($value) / $dbu} }] {*}[lmap value $notch { expr {double($value) / $dbu} }]]
