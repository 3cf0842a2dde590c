source flow/settings.tcl
source flow/libraries.tcl
source $::env(FLOW_HOOKS)
if {[info exists stage_database]} {
    read_db $stage_database
} else {
    read_db $flow_dir/$stage_input.odb
}
if {![info exists mode_sdc]} {
    set mode_sdc $func_sdc
}
read_sdc $mode_sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
# Repairs give slack beyond their margins back for area and power. In release 3.0's outline the
# repairs added about 1,100 more cells than in release 2.1's, and the workload drew 51.17 mW at
# 909 ps against 50.92 mW; with slack given back the same layout drew 50.47 mW.
optimization_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core box and the inner corner of the core's notch, in um
proc core_outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set outline [dict create]
    foreach {key value} [list x0 [$core xMin] y0 [$core yMin] x1 [$core xMax] y1 [$core yMax]] {
        dict set outline $key [expr {double($value) / $dbu}]
    }
    set margin_x [expr {[$core xMin] - [$die xMin]}]
    set margin_y [expr {[$core yMin] - [$die yMin]}]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            dict set outline notch_x [expr {double($x - $margin_x) / $dbu}]
            dict set outline notch_y [expr {double($y - $margin_y) / $dbu}]
            dict set outline die_notch_x [expr {double($x) / $dbu}]
            dict set outline die_notch_y [expr {double($y) / $dbu}]
        }
    }
    if {![dict exists $outline notch_x]} {
        error "the die has no inner corner, so it is not the L-shaped outline"
    }
    dict set outline die_x1 [expr {double([$die xMax]) / $dbu}]
    dict set outline die_y1 [expr {double([$die yMax]) / $dbu}]
    return $outline
}
