set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "7_global_place"}]
set mode $::env(CHECK_MODE)
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
source flow/load.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir
set prefix $report_dir/ci_[file tail $stage_input]_$mode
set failures {}

# constraints
check_setup -verbose > ${prefix}_check_setup.rpt
if {[file size ${prefix}_check_setup.rpt] > 0} {
    lappend failures "check_setup reports problems in $mode"
}

# macros
set core [$block getCoreArea]
set outline [core_outline]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMax] > [dict get $outline notch_x] * $dbu && [$box yMax] > [dict get $outline notch_y] * $dbu} {
        lappend failures "macro $name reaches into the notch"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macro is placed"
}

# supplies
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net is not connected: $message"
    }
}

set summary [open $prefix.rpt w]
puts $summary "macros [llength $macros]"
foreach failure $failures {
    puts $summary "FAIL $failure"
}
close $summary
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "ci checks passed in $mode: [llength $macros] macros, supplies connected, constraints clean"
