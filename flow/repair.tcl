set stage_input 7_stitch
source flow/load.tcl

estimate_parasitics -placement

# a buffer at every port, so that the outside sees one known load and drive
buffer_ports -inputs -outputs
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend port_nets [get_nets -of_objects $port]
}
# Later repairs would otherwise hang logic beside a port's buffer, as setup repair did on
# s_axil_wstrb[1].
set_dont_touch $port_nets
repair_design

# setup repair on the placed wires, so that the placed timing judges the RTL and floorplan
# rather than the first sizing of synthesis
repair_timing -setup -setup_margin 0

write_db $flow_dir/8_repair.odb
write_def $flow_dir/8_repair.def
