source flow/settings.tcl
set views_dir [file dirname $flow_dir]/views
set work_dir [file dirname $flow_dir]/views_work
set stage_input 14_fill
if {[info exists ::env(VIEWS_DATABASE)]} {
    set stage_database $::env(VIEWS_DATABASE)
}
# the shift mode's SDC, which has no grade
set mode_sdc $views_dir/shift_without_driving_cell.sdc
source flow/load.tcl

# abstract
# The writer blocks each layer in use over the whole die box, notch included, so the L outline
# is cut from these boxes afterwards by scripts/lef_outline.
write_abstract_lef -bloat_occupied_layers $work_dir/bunting_hce_box.lef

# die outline, in um
set outline [open $work_dir/die_outline.txt w]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    puts $outline [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $outline

# netlists without fillers
write_verilog -remove_cells $fill_cells $views_dir/bunting_hce.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/bunting_hce.pg.v
