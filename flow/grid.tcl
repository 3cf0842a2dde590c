set stage_input 4_taps
source flow/load.tcl

# supply nets
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
# macro row
# The macro row draws about two thirds of the power, so it gets M6 straps between those of the
# core grid, cut back to the row after the grid is built (flow/row_straps.tcl).
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_row_strap width] -spacing [dict get $m6_row_strap spacing] \
    -pitch [dict get $m6_row_strap pitch] -offset [dict get $m6_row_strap offset] \
    -number_of_straps [dict get $m6_row_strap count]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 put cuts closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# memories
# Every macro gets M5 straps of its own at a fine pitch over its M4 supply pins, under the M6 and
# M7 straps of the core grid. M6 straps in this grid would replace those of the core grid over the
# macro, and the drop analysis then feeds the macro from the edge of its grid alone.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width [dict get $macro_m5_strap width] \
    -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
    -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
source flow/row_straps.tcl
source flow/feed_landings.tcl

write_db $flow_dir/5_grid.odb
write_def $flow_dir/5_grid.def
