source flow/settings.tcl
read_db $flow_dir/7_global_place.odb
set block [ord::get_db_block]

# overlapping macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
lassign $macros first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

# supply without wires
foreach wire [[$block findNet $ground_net] getSWires] {
    odb::dbSWire_destroy $wire
}

file mkdir $flow_dir/selftest
write_db $flow_dir/selftest/ci_bad.odb

# constraints with untimed outputs and a missing port
set source [open $func_sdc]
set text [read $source]
close $source
regsub -all {set_output_delay [^\n]*section_out\n} $text {} text
set sdc [open $flow_dir/selftest/func_bad.sdc w]
puts $sdc $text
puts $sdc {set_input_delay -clock axil_clk 100 [get_ports no_such_port]}
close $sdc
