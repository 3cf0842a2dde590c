source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/11_global_route.def
set_routing_layers -signal $signal_layers -clock $clock_layers

# The viewer routes the placed design again, since a DEF keeps no congestion.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

# congestion of the routing layers over dimmed cells and macros
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.25 $flow_dir/congestion.png
