set stage_input 12_detail_route
set timing_corners {slow fast}
set ::clock_tree_built 1
# Hold is repaired with the inputs switching at zero transition, as the hand-off timing model has
# them, so that a top whose drivers are faster than the SDC's still meets input hold.
source flow/settings.tcl
set mode_sdc $flow_dir/func_without_driving_cell.sdc
source flow/load.tcl
source flow/figures.tcl
clear_figures 13_eco
set_propagated_clock [all_clocks]

# routed parasitics of the last stage
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/12_detail_route.spef
}

# nets at the router's markers
# Markers against the die's notch lie between a port and the notch, which no wire mends, so
# their nets are left alone.
set marked {}
set report [open $flow_dir/reports/route_drc_check.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {srcs: (.*)$} $line - sources] || [string match *obstruction* $sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source - name]} {
            dict set marked $name 1
        }
    }
}
close $report

# hold on the routed wires, and the marked nets routed again
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
set rerouted 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route -end_incremental
global_connect
puts "eco: $rerouted nets at router markers routed again"

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations {*}[route_time_options $route_time_limit] \
    -output_drc $flow_dir/reports/eco_drc.rpt
check_routes $flow_dir/reports/eco_drc_check.rpt
lassign [router_markers $flow_dir/reports/eco_drc_check.rpt] markers notch_markers
record_figure 13_eco drc_markers $markers
record_figure 13_eco drc_markers_at_notch $notch_markers
set antennas [check_antennas -report_file $flow_dir/reports/antenna_eco.rpt]
record_figure 13_eco antenna_violations $antennas

write_db $flow_dir/13_eco.odb
write_def $flow_dir/13_eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/13_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/13_eco.spef
}
record_figures 13_eco
