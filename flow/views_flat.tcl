set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set views_dir build/views
source flow/settings.tcl
set timing_corners [list $corner]
source flow/libraries.tcl
source flow/views_arcs.tcl

# flat timing from the hand-off views
read_verilog $views_dir/bunting_hce.v
link_design $design_top
read_sdc $views_dir/bunting_hce_func.sdc
read_spef -corner $corner $views_dir/bunting_hce_$suffix.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

write_port_arcs $::env(VIEWS_ARCS) $corner
puts "flat arcs: $::env(VIEWS_ARCS)"
