set stage_input 3_pins
source flow/load.tcl

# well taps and row ends
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows that got no tap
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr bare
    }
}
if {$bare} {
    error "$bare rows got no tap"
}
puts "taps: [llength [$block getRows]] rows, $bare without a tap"

write_db $flow_dir/4_taps.odb
write_def $flow_dir/4_taps.def
