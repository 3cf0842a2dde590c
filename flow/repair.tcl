set stage_input 7_spares
source flow/load.tcl

estimate_parasitics -placement

# a buffer at every port, so that the outside sees one known load and drive
buffer_ports -inputs -outputs
# A port net that ends on its one buffer is held, because later repairs would otherwise hang
# logic beside the buffer, as setup repair did on s_axil_wstrb[1]. The ports that the buffering
# leaves out, such as scan_en with its constant in the functional mode, stay open to repair.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -of_objects $net]] == 1} {
        lappend port_nets $net
    }
}
set_dont_touch $port_nets
repair_design

# setup repair on the placed wires, so that the placed timing judges the RTL and floorplan
# rather than the first sizing of synthesis
repair_timing -setup -setup_margin $place_setup_margin

write_db $flow_dir/8_repair.odb
write_def $flow_dir/8_repair.def
