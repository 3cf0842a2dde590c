source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/9_detail_place.def

# cells and macro outlines, no names or supply shapes
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# The viewer has seven fill colours for highlight groups. Group 5 (dark green) is left out,
# because it reads too close to group 0 (green).
set unit_groups {u_dynamic 0 u_huffman 1 u_ingest 2 u_regs 3 u_repr 4 u_static 6}
set unit_colours {u_dynamic green u_huffman yellow u_ingest cyan u_regs magenta u_repr red u_static dark_magenta}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        add_label -position $centre -anchor center -color white -size 9 [lindex [split [$inst getName] .] 1]
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_groups $unit]} {
        gui::highlight_inst [$inst getName] [dict get $unit_groups $unit]
    }
}

# legend in the notch
set die [$block getDieArea]
set legend_x [expr {double([$die xMax]) / $dbu - 60.0}]
set legend_y [expr {double([$die yMax]) / $dbu - 8.0}]
foreach {unit colour} $unit_colours {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 16 $unit
    set legend_y [expr {$legend_y - 7.0}]
}
add_label -position [list $legend_x $legend_y] -anchor "left center" -color gray -size 16 "top-level cells"

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.16 $flow_dir/place_units.png
