set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set liberty $::env(VIEWS_LIBERTY)
source flow/settings.tcl
set views_dir [file dirname $flow_dir]/views
set stage_input 14_fill
if {[info exists ::env(VIEWS_DATABASE)]} {
    set stage_database $::env(VIEWS_DATABASE)
}
set timing_corners [list $corner]
set ::clock_tree_built 1
set mode_sdc $views_dir/func_without_driving_cell.sdc
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $views_dir/bunting_hce_$suffix.spef

# constraints again on the routed wires
# The port budgets count from the registers' mean clock arrival, which the SDC's helper reads
# from the timer, so the SDC is read again once the wires are annotated.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# timing model at the grade's period
write_timing_model -corner $corner -library_name [file rootname [file tail $liberty]] -cell_name $design_top $liberty
