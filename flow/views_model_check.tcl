set corner $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_LIBERTY)
source flow/settings.tcl
set work_dir [file dirname $flow_dir]/views_work
source flow/settings.tcl
source flow/views_arcs.tcl

define_corners $corner
read_liberty -corner $corner $liberty
set cell [get_lib_cells -quiet */$design_top]
if {[llength $cell] != 1} {
    error "$liberty holds no single cell $design_top"
}

# pins and arcs of the model
set widths {}
set directions {}
set counts [dict create input 0 output 0 clock 0]
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
        dict incr counts clock
    } else {
        dict incr counts $direction
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name - base bit
    set top [expr {$bit eq "" ? -1 : $bit}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $top} {
        dict set widths $base $top
    }
    dict set directions $base $direction
}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
    incr arcs
}
puts [format "liberty %s: cell %s, %d inputs, %d outputs, %d clock, %d arc sets" [file tail $liberty] \
    [get_name $cell] [dict get $counts input] [dict get $counts output] [dict get $counts clock] $arcs]

# wrapper with the model as its one instance
set wrapper_file $work_dir/wrapper_[file rootname [file tail $liberty]].v
set wrapper [open $wrapper_file w]
puts $wrapper "module views_wrapper ([join [dict keys $widths] {, }]);"
dict for {base top} $widths {
    set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
    puts $wrapper "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
puts $wrapper "  $design_top u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design views_wrapper

# constraints of the comparison, at the grade's period
# The model's setup and hold arcs already hold the block's derates, while its delay arcs hold
# none, as a library cell's do. The functional SDC's cell derates are therefore set here as a top
# would set them, and they scale the clock to output arcs alone.
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

write_port_arcs $::env(VIEWS_ARCS) $corner
puts "model arcs: $::env(VIEWS_ARCS)"
