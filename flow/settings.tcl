# files
set design_top bunting_hce
set synth_netlist build/synth/bunting_hce.v
set flow_dir build/flow
set func_sdc constraints/func.sdc
# The layout is built for the 1.1 GHz grade, the faster of the two that judge it: the core
# clock's period in ps, which the make files pass to constraints/func.sdc as CLK_PERIOD_PS.
set layout_period_ps 909

# platform and kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir build/kit
set tech_lef $kit_dir/asap7_tech_m7.lef
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set lib_corner SS
set corner_tags {slow SS fast FF}
set memory_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# barred cells
# Sequential cells come from the first Vt alone, which also keeps each flop's scan twin in the
# same library. DFFHQx4 and the latches have no scan twin.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}
foreach vt [lrange $vt_list 1 end] {
    set tag [dict get $vt_tags $vt]
    lappend barred_cells *DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag ICG*_ASAP7_75t_$tag
}

# synthesis
set synth_threads 8
set clock_gate_cell ICGx1_ASAP7_75t_L
set reset_inputs {rst_n axil_rst_n}

# floorplan
# Release 3.0's outline, 15% under the freeze's die bounding box: W = 2H in whole sites and rows,
# and the notch takes 0.4 of W and half of H, so the row count is even and the notch's edge lies
# on a row boundary. 470 rows, 4,700 sites.
# The floorplan check holds the utilization within a point of the reference, that of release
# 2.1's netlist in this outline. The freeze's 51.80% was the reference of the earlier outline,
# where release 2.1 stood at 52.26%; in this one it would fail every netlist.
set reference_utilization 0.6202
set utilization_allowance 0.01
set core_width 253.800
set core_height 126.900
set notch_width 101.520
set notch_height 63.450
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08

# macro placement
set macro_row_depth 84.0
set macro_channel 12.0
set macro_back_gap 2.0
# Macros stacked in a column stand two M4 tracks apart. Their M4 obstructions count as wide metal,
# which must keep 0.072 um from any other M4 shape, and the lowest pin of a memory lies only
# 0.048 um above its edge.
set macro_stack_gap 0.096
set macro_halo 2.0
set macro_row_columns {
    {*u_table_ram_0*}
    {*u_table_ram_1*}
    {*u_meta_ram_0* *u_name_bucket_ram*}
    {*u_meta_ram_1* *u_pair_bucket_ram*}
    {*u_table_ram_2*}
    {*u_table_ram_3*}
}
set staging_macro {*u_literal_ram*}
set register_unit u_regs
set register_region_gap 1.08

# pins
set side_pin_layer M4
set bottom_pin_layer M5
set west_pins {clk rst_n scan_en scan_in* scan_out* s_field_*}
set section_pins {m_sec_*}
set encoder_pins {m_enc_*}
set notch_pins {axil_clk_en axil_rst_n s_axil_*}
set south_pin_span {0.35 0.95}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.544 spacing 0.32 pitch 8.1 offset 1.0}
set m7_strap {width 0.544 spacing 0.32 pitch 8.1 offset 2.0}
set m6_row_strap {width 0.544 spacing 0.32 pitch 8.1 offset 70.15 count 7}
set macro_m5_strap {width 0.504 spacing 0.24 pitch 2.16 offset 0.3}
set m6_m7_cut_pitch {0.34 0.08}
set strap_track_share_limit 0.20
# VDD straps of the grid's width across the staging macro, as many as fit in the two gaps between
# the grid's M6 over it nearest its centre, joined to the nearest VDD M7 straps beyond its halo
# (see flow/feed_landings.tcl)
set staging_straps {net VDD width 0.544 min_width 0.544 count 2 reach macro}
set feed_pitch 40.0
set vss_feed_offset 20.0

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_chain_count 16
set register_clock axil_clk
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# spare cells
# Islands stand on a grid of spare_pitch over the logic, and spare_unit_islands more stand in the
# densest part of each unit of spare_units. A grid island whose neighbouring cells belong mostly
# to a listed unit, and every added island, takes its counts times spare_dense_scale, by kind,
# 1 for a kind not named.
set spare_mix {
    inv1 INVx1_ASAP7_75t_R 3
    inv3 INVx3_ASAP7_75t_R 1
    buf2 BUFx2_ASAP7_75t_R 1
    buf4 BUFx4_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    and3 AND3x1_ASAP7_75t_R 1
    or3 OR3x1_ASAP7_75t_R 1
    ao21 AO21x1_ASAP7_75t_R 1
    oa21 OA21x2_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    xnor2 XNOR2x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_L 1
}
set spare_pitch 30.0
set spare_units {u_ingest u_dynamic u_repr u_regs}
set spare_unit_islands 2
set spare_dense_scale {flop 3}
# Islands in the register unit's fence or placed for that unit get no flop. The unit is clocked
# by axil_clk, and clk sinks at its fence made the tree builder go two levels deeper, with about
# 50 ps more insertion delay on both clocks.
set spare_register_scale {flop 0}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_island_rows 4
set spare_macro_clearance 4.0
set spare_channel_depth 12.0

# clock tree and its repair
# Hold is padded a little beyond zero at both corners, since the estimates of placement read
# hold a few ps better than extraction.
set clock_port clk
set cts_max_skew 30
# The tree's cells are named, the regular-Vt buffers from BUFx2 to BUFx24. Left to pick them, the
# builder kept to the BUFx10 family in the layout of the mended RTL (CTS-0934) and built a tree
# of ten levels and 672 buffers, where release 3.0's had eight levels and 553.
set cts_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
                 BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
                 BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_setup_margin 5
set hold_margin 5
# The routed repair's margin. The chains' hops are timed in the functional mode too, where their
# hold read 1.8 ps better than in the shift mode (its hold uncertainty), and the flow's timing read
# the worst hold 0.5 ps better than the sign-off's on the same layout (6.7 against 6.2 ps at FF,
# the first build of the memory clock gates: hops +8.0 ps functional, +6.2 ps shift). The last
# hold repair keeps 3 ps, the 2.3 ps of that spread rounded up, so that a hop it leaves is met in
# the sign-off's shift mode.
set eco_hold_margin 3

# placement and routing layers
# Setup repair after placement works down to a margin of 35 ps, the slack that release 1.0 placed
# on its packer and section-stream paths, so that a different mapping of that unchanged logic by
# synthesis does not leave them longer.
set place_density 0.62
set place_setup_margin 35
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# global and detailed routing
set route_adjustments {M2-M7 0.25}
set route_setup_margin 3
set bottom_routing_layer M2
set route_iterations 64
set route_time_limit 3600

# fill
# Rows take the implant of their cells' Vt, so each Vt needs its own fillers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# metal changes
# A change wires on eco_route_layers alone, and cuts its patch at nets that the base wires above
# eco_keep_above only where nothing else serves. Wiring on M5 and M6 next to the base's stacked
# vias made the router move a neighbour's M7 wiring, so the new wiring stops at M4.
set eco_route_layers M2-M4
set eco_keep_above M5
# A typical change of this layout touches these masks alone: its spares' pins and new wiring on
# M1 to M4, and M5 and V4 where a net that the change must read or rewire is wired on M5 in the
# layout, since the router takes such a net's whole route up and routes it again on M2 to M4.
# M6, M7, V5 and V6 are held. The change stage holds its test change to this list (change.mk).
set change_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}
# A patch is mapped onto the spare gates' cells, and its flops onto a flop that the spare
# flops stand in for.
set eco_flop_kind DFFHQNx1_ASAP7_75t_L
proc spare_patch_kinds {} {
    set kinds {}
    foreach {kind master count} $::spare_mix {
        if {$kind ne "flop"} {
            lappend kinds $master
        }
    }
    return [concat $kinds $::eco_flop_kind]
}

# the 8K derivative's build tree, outline and macro plan, over the settings above
if {[info exists ::env(HCE_VARIANT)] && $::env(HCE_VARIANT) eq "8k"} {
    source flow/settings_8k.tcl
}
