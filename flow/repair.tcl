set stage_input 7_global_place
source flow/load.tcl

estimate_parasitics -placement

repair_design

write_db $flow_dir/8_repair.odb
write_def $flow_dir/8_repair.def
