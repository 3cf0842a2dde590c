set mode $::env(VIEWS_MODE)
source flow/settings.tcl
set views_dir [file dirname $flow_dir]/views
set stage_input 14_fill
if {[info exists ::env(VIEWS_DATABASE)]} {
    set stage_database $::env(VIEWS_DATABASE)
}
set timing_corners {slow fast}
set ::clock_tree_built 1
set mode_sdc $views_dir/${mode}_without_driving_cell.sdc
source flow/load.tcl

# constraints on the routed wires of both corners
# The reference register of the port budgets is chosen where it lies near the mean arrival at
# both corners, so the SDC is read again with both extractions annotated.
read_spef -corner slow $views_dir/bunting_hce_ss.spef
read_spef -corner fast $views_dir/bunting_hce_ff.spef
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(VIEWS_SDC)
