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

# The memories' clock gates keep the kit's smallest gate, the cell that the clock-gate model of
# the project's own simulator runs stands for.
source flow/memory_gates.tcl
foreach gate [memory_gates] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        error "memory clock gate [$gate getName] is a [[$gate getMaster] getName]"
    }
    $gate setDoNotTouch 1
}
puts "repair: [llength [memory_gates]] memory clock gates held at $clock_gate_cell"

# Each memory gate stands beside its memory's clock pin, just outside the halo, so that the small
# gate drives a short wire and the tree reaches the gate early by little more than its delay. Its
# enable, with far more slack, takes the long way instead. Detailed placement legalizes it.
set dbu [[ord::get_db_block] getDefUnits]
foreach gate [memory_gates] {
    set pin [lindex [memory_pins_behind $gate] 0]
    lassign [split $pin /] macro_name mterm_name
    set macro [[ord::get_db_block] findInst $macro_name]
    set box [[$macro findITerm $mterm_name] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$macro getBBox]
    set clear [expr {round(($macro_halo + 0.5) * $dbu)}]
    set width [[$gate getMaster] getWidth]
    set gaps [list [expr {$px - [$outline xMin]}] [expr {[$outline xMax] - $px}] \
                   [expr {$py - [$outline yMin]}] [expr {[$outline yMax] - $py}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
        0 { set x [expr {[$outline xMin] - $clear - $width}]; set y $py }
        1 { set x [expr {[$outline xMax] + $clear}]; set y $py }
        2 { set x $px; set y [expr {[$outline yMin] - $clear - [[$gate getMaster] getHeight]}] }
        3 { set x $px; set y [expr {[$outline yMax] + $clear}] }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
repair_design

# setup repair on the placed wires, so that the placed timing judges the RTL and floorplan
# rather than the first sizing of synthesis
repair_timing -setup -setup_margin $place_setup_margin

write_db $flow_dir/8_repair.odb
write_def $flow_dir/8_repair.def
