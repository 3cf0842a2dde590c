set stage_input 9_detail_place
set timing_corners {slow fast}
source flow/load.tcl
source flow/figures.tcl
clear_figures 10_cts_built
clear_figures 10_cts

# one tree from the clock port
# The builder takes the macros' clock pins as sinks of the register tree, each on a leaf of its
# own under the trunk that the registers share, and balances them with the registers. Hanging
# them on register leaves after the tree left the macros up to 130 um from their driver and
# cost 380 ps of setup on the macro read paths.
clock_tree_synthesis {*}[tree_skew_options $cts_max_skew] -buf_list $cts_buffers
file mkdir $flow_dir/reports
report_cts -out_file $flow_dir/reports/cts.rpt

# The spare flops are sinks of the tree now, and held like the other spares from here on.
set_dont_touch [get_cells spare_i*_flop_*]

# constraints again on the built tree
# The port delays count from the registers' mean clock arrival, which the sign-off helper of
# the SDC reads from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_figures 10_cts_built

# repair at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
record_figures 10_cts

write_db $flow_dir/10_cts.odb
write_def $flow_dir/10_cts.def
write_verilog $flow_dir/10_cts.v
