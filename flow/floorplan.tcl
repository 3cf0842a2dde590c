source flow/settings.tcl

# technology, cells and memories
read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
}
source flow/libraries.tcl

# netlist and constraints
read_verilog $synth_netlist
link_design $design_top
read_sdc $func_sdc

# area with scan flops
# Each flop is counted at the size of its scan twin, since the swap after the floorplan must
# still leave the core at the planned utilization.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# L-shaped outline, frozen
set width $core_width
set height $core_height
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set core_outline [lmap {x y} [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {
    list [format %.3f [expr {$x + $core_margin}]] [format %.3f [expr {$y + $core_margin}]]
}]
set die_outline [lmap {x y} [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {
    list [format %.3f [expr {$x > 0 ? $x + 2 * $core_margin : 0}]] [format %.3f [expr {$y > 0 ? $y + 2 * $core_margin : 0}]]
}]
set outline_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: W %.3f H %.3f notch %.3f x %.3f, L area %.1f um2, utilization %.2f%%" \
    $width $height $notch_width $notch_height $outline_area [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]

# The core sits a margin inside the die on every edge, the notch's included, so that no supply
# rail lies on the die's edge, where the grid builder drops it.
initialize_floorplan -die_area [join $die_outline] -core_area [join $core_outline] -site $site_name

# notch closed to placement
# The placer spreads cells over the die's bounding box, so the notch gets a placement blockage.
lassign [lindex $die_outline 3] notch_corner_x notch_corner_y
odb::dbBlockage_create $block [expr {round($notch_corner_x * $dbu)}] [expr {round($notch_corner_y * $dbu)}] \
    [[$block getDieArea] xMax] [[$block getDieArea] yMax]

# routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# outline record
set record [open $flow_dir/outline.txt w]
puts $record "cell_area_um2 [format %.3f $cell_area]"
puts $record "utilization_percent [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]"
puts $record "macro_area_um2 [format %.3f $macro_area]"
puts $record "width_um [format %.3f $width]"
puts $record "height_um [format %.3f $height]"
puts $record "notch_width_um [format %.3f $notch_width]"
puts $record "notch_height_um [format %.3f $notch_height]"
puts $record "core_outline_um {[join $core_outline]}"
puts $record "die_outline_um {[join $die_outline]}"
close $record

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
