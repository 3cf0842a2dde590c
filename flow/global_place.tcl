set stage_input 6_scan
source flow/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/7_global_place.odb
write_def $flow_dir/7_global_place.def
write_verilog $flow_dir/7_global_place.v
