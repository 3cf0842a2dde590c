source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/final.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# cells and macro outlines, no wiring or fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area $area -resolution 0.16 $flow_dir/spares_cells.png

# spare cells yellow, their tie cells cyan, each island labelled with its number
set spare_pattern spare_*
if {[info exists ::env(SPARE_PATTERN)] && $::env(SPARE_PATTERN) ne ""} {
    set spare_pattern $::env(SPARE_PATTERN)
}
set spare_count 0
set tie_count 0
set islands [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} {
        continue
    }
    if {[string match ${spare_pattern}_tie* $name]} {
        gui::highlight_inst $name 2
        incr tie_count
    } else {
        gui::highlight_inst $name 1
        incr spare_count
    }
    if {[regexp {^spare_i([0-9]+)_} $name -> island]} {
        set box [$inst getBBox]
        dict lappend islands $island [$box xMax] [$box yMax]
    }
}
dict for {island corners} $islands {
    set x [tcl::mathfunc::max {*}[lmap {x y} $corners {set x}]]
    set y [tcl::mathfunc::max {*}[lmap {x y} $corners {set y}]]
    add_label -position [list [expr {double($x) / $dbu + 0.5}] [expr {double($y) / $dbu + 0.5}]] \
        -anchor "bottom left" -color white -size 10 i$island
}
puts "highlighted $spare_count spare cells and $tie_count tie cells matching $spare_pattern in [dict size $islands] islands"

set legend_x [expr {double([$die xMax]) / $dbu - 60.0}]
set legend_y [expr {double([$die yMax]) / $dbu - 8.0}]
add_label -position [list $legend_x $legend_y] -anchor "left center" -color yellow -size 16 "$spare_count spare cells"
add_label -position [list $legend_x [expr {$legend_y - 7.0}]] -anchor "left center" -color cyan -size 16 "$tie_count tie cells"
add_label -position [list $legend_x [expr {$legend_y - 14.0}]] -anchor "left center" -color gray -size 16 "pattern $spare_pattern"

# The marks are drawn alone over black, so that they can be laid over the dimmed cells.
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area $area -resolution 0.16 $flow_dir/spares_marks.png
