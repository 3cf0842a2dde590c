set stage_input 13_eco
source flow/load.tcl
source flow/figures.tcl
clear_figures 14_fill

filler_placement $fill_cells
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
record_figure 14_fill fill_cells $fillers

write_db $flow_dir/14_fill.odb
write_def $flow_dir/14_fill.def
write_verilog $flow_dir/14_fill.v
