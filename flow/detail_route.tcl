set stage_input 11_global_route
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/figures.tcl
clear_figures 12_detail_route
set_propagated_clock [all_clocks]

# The time limit stops a route that does not converge, with its violations left for the report.
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations {*}[route_time_options $route_time_limit] \
    -output_drc $flow_dir/reports/route_drc.rpt
check_routes $flow_dir/reports/route_drc_check.rpt
lassign [router_markers $flow_dir/reports/route_drc_check.rpt] markers notch_markers
record_figure 12_detail_route drc_markers $markers
record_figure 12_detail_route drc_markers_at_notch $notch_markers
set antennas [check_antennas -report_file $flow_dir/reports/antenna_route.rpt]
record_figure 12_detail_route antenna_violations $antennas

# Extraction drops the router's patches from the database, so the database is written first.
write_db $flow_dir/12_detail_route.odb
write_def $flow_dir/12_detail_route.def

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/12_detail_route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/12_detail_route.spef
}
record_figures 12_detail_route
