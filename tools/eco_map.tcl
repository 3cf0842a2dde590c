# gatesyn tools/eco_map.tcl OUT_NETLIST PATCH_VERILOG CELL...
# maps a functional patch onto the named cells alone
lassign $argv out_netlist patch_file
set kinds [lrange $argv 2 end]
source flow/settings.tcl

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]
    }
}

set barred {}
foreach cell [get_lib_cells *] {
    if {[lsearch -exact $kinds [get_property $cell name]] < 0} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_thread_count 1
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top eco_patch $patch_file
synthesize -goal area
write_netlist -flat $out_netlist
report_cell_usage
