set stage_input 8_repair
source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/9_detail_place.odb
write_def $flow_dir/9_detail_place.def
write_verilog $flow_dir/9_detail_place.v
