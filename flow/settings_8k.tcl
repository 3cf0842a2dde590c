# files
set synth_netlist build/8k/synth/bunting_hce.v
set flow_dir build/8k/flow
# The derivative has the 1.0 GHz grade alone, so its layout is built for 1,000 ps.
set layout_period_ps 1000
set memory_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}

# floorplan
# The shape rule in whole sites and rows: W = 2H, notch 0.4W x 0.5H, an even row count. 560 rows
# and 5,600 sites, the smallest of the trials at 1.0 ns that met setup after global routing
# (runs/2026-12-24-derivative-outline.rst). The reference is the freeze netlist's utilization.
set reference_utilization 0.6328
set core_width 302.400
set core_height 151.200
set notch_width 120.960
set notch_height 75.600

# macro placement
# The north row holds the four table memories as two mirrored pairs, each pair facing a channel
# that carries 1,046 signal pins. The six 256x64 memories stand in a south row of three mirrored
# pairs under the dynamic-table control, their channels as wide as the base's.
set macro_row_depth 84.0
set macro_channel 18.0
set macro_row_columns {
    {*u_table_ram_0*}
    {*u_table_ram_1*}
    {*u_table_ram_2*}
    {*u_table_ram_3*}
}
set south_row_depth 42.0
set south_row_channel 12.0
set south_row_columns {
    {*u_meta_ram_0*}
    {*u_meta_ram_1*}
    {*u_meta_ram_2*}
    {*u_meta_ram_3*}
    {*u_name_bucket_ram*}
    {*u_pair_bucket_ram*}
}

# pins
set south_pin_span {0.48 0.96}

# power grid
# M6 pairs halfway between those of the core grid, from the north row's base to the north edge,
# as over the base's row
set row_strap_first [expr {5.35 + 8.1 * ceil(($core_height - $macro_row_depth - 5.35) / 8.1)}]
set row_strap_count [expr {int(($core_height - $row_strap_first - 0.32 - 2 * 0.544) / 8.1) + 1}]
set m6_row_strap [list width 0.544 spacing 0.32 pitch 8.1 offset $row_strap_first count $row_strap_count]
