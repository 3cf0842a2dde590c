source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/final.def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# signal wiring and macros, cells and fill hidden
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
save_image -area $area -resolution 0.15 $flow_dir/route_signal.png

# The rails on M1 and M2 fill every row at this scale, so the grid is drawn from its straps
# alone, over black, to be laid over the wiring.
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 V5 M6 V6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area $area -resolution 0.15 $flow_dir/route_grid.png
