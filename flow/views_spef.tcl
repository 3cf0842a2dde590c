set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
source flow/settings.tcl
set views_dir [file dirname $flow_dir]/views
set stage_input 14_fill
if {[info exists ::env(VIEWS_DATABASE)]} {
    set stage_database $::env(VIEWS_DATABASE)
}
set timing_corners [list $corner]
# The shift mode's SDC has no grade, and the wires do not depend on the constraints.
set mode_sdc $views_dir/shift_without_driving_cell.sdc
source flow/load.tcl

# parasitics
# The kit's rules hold one process corner, so both corners' files come from the same model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/bunting_hce_$suffix.spef
