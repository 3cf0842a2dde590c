# gatesyn tools/synth.tcl OUT_DIR TOP SDC SOURCE...
lassign $argv out_dir top sdc_file
set sources [lrange $argv 3 end]
source flow/settings.tcl
file mkdir $out_dir

# slow-corner libraries, first Vt first
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt $lib_corner library in $lib_dir, found [llength $found]"
        }
        read_liberty $found
    }
}
foreach master $memory_masters {
    read_liberty $lib_dir/$master.lib
}

# cell choice
# Scan flops are barred here because they come in by the swap after the floorplan.
set_dont_use [concat $barred_cells SDF*]

# design rules
set_thread_count $synth_threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $reset_inputs
set_clock_gating -cells $clock_gate_cell
set_keep_hierarchy -all -across

# read and constrain
# the design's defines (the derivative's table geometry), from the make include
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/$top.v

# reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/synth_checks.txt

# cells by unit
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /.]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    set area [get_property [get_lib_cells */[get_property $cell ref_name]] area]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
set report [open $out_dir/unit_counts.txt w]
puts $report [format "%-12s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-12s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report
