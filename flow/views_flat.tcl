set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
source flow/settings.tcl
set views_dir [file dirname $flow_dir]/views
source flow/settings.tcl
set timing_corners [list $corner]
source flow/libraries.tcl
source flow/views_arcs.tcl

# flat timing from the hand-off views
read_verilog $views_dir/bunting_hce.v
link_design $design_top
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $views_dir/bunting_hce_$suffix.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# worst input hold under the SDC's own budgets
set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $corner -group_path_count 1] 0]
if {$path eq ""} {
    error "no hold path from an input at the $corner corner"
}
puts [format "worst input hold %.2f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

write_port_arcs $::env(VIEWS_ARCS) $corner
puts "flat arcs: $::env(VIEWS_ARCS)"
