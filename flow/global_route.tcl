set stage_input 10_cts
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
clear_figures 11_global_route_first
clear_figures 11_global_route
set_propagated_clock [all_clocks]

# routing capacity
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
record_figures 11_global_route_first

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# antennas
# The reduced stack keeps the kit's rules, which state no antenna ratios, so the check must find
# nothing. The kit has no diode cell, and any violation stops the flow here.
set antennas [check_antennas -report_file $flow_dir/reports/antenna_global.rpt]
record_figure 11_global_route antenna_violations $antennas
if {$antennas} {
    error "$antennas antenna violations on the global routes, and the kit has no diode cell to repair them"
}

estimate_parasitics -global_routing
record_figures 11_global_route
# global_route stops with an error on any overflow that is left, so none is left here
record_figure 11_global_route overflow 0

write_db $flow_dir/11_global_route.odb
write_def $flow_dir/11_global_route.def
