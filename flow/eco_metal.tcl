set timing_corners {slow fast}
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set stage_database $eco_dir/base.odb
source flow/load.tcl
set flow_dir $eco_dir
source flow/figures.tcl
clear_figures eco_metal
set_propagated_clock [all_clocks]

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    lappend places_before [$inst getName] [$inst getLocation] [[$inst getMaster] getName]
}

# routes of the touched nets, made again at the end of the session
# Every touched net is routed anew, since the router does not keep a net's old wires once its
# pins change. The new wiring keeps to eco_route_layers.
proc reroute_touched {} {
    set block [ord::get_db_block]
    set count 0
    set nets {}
    foreach name [lsort -unique $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets [get_nets [string map {[ \\[ ] \\]} $name]]
        incr count
    }
    if {[llength $nets]} {
        set_net_routing -layers $::eco_route_layers $nets
    }
    global_route -end_incremental
    global_connect
    return $count
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# free spares of the given kinds, their output open
proc free_spares {kinds} {
    set block [ord::get_db_block]
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_i* [$inst getName]]} continue
        if {![dict exists $kinds [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm Y] getNet] eq "NULL"} {
            lappend free $inst
        }
    }
    return $free
}

# nearest free spare of a list within reach, taken out of the list
proc take_nearest {listname x y reach} {
    upvar $listname free
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $free]} {incr index} {
        lassign [instance_centre [lindex $free $index]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0 || $best_distance > $reach} {
        return NULL
    }
    set spare [lindex $free $best]
    set free [lreplace $free $best $best]
    return $spare
}

# the patch
global_route -start_incremental
source $eco_dir/edits.tcl

# port buffers
# Every input that the base reads enters through a buffer, so an input that the change reads
# for the first time gets the free spare buffer nearest its pin ahead of its loads.
set buffer_kinds {BUFx2_ASAP7_75t_R A BUFx4_ASAP7_75t_R A}
set free_buffers [free_spares $buffer_kinds]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $::eco_touched [$net getName]] < 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [take_nearest free_buffers $x $y [expr {1000 * $dbu}]]
    if {$buffer eq "NULL"} {
        error "no free spare buffer is left for input [$bterm getName]"
    }
    set buffered eco_port_[incr port_buffers]
    eco_move [$buffer getName] A [$net getName]
    eco_move [$buffer getName] Y $buffered
    foreach load $loads {
        eco_move [lindex $load 0] [lindex $load 1] $buffered
    }
}
record_figure eco_metal port_buffers $port_buffers

set rerouted [llength [lsort -unique $::eco_touched]]
reroute_touched

# hold on the new paths, with free spares as delay stages
# A metal change can't add cells, so a path that misses hold gets free spares in series ahead of
# its endpoint: buffers, or OR and XOR gates whose other inputs stay tied low. It is judged on
# the global routes, a few stages a round, and the routed result is timed again at the end.
# Stages stop where the setup slack at the flop falls under setup_keep_ps. Times are in ps, the
# unit of the constraints.
# Inverting cells serve in pairs.
set delay_kinds {BUFx2_ASAP7_75t_R A BUFx4_ASAP7_75t_R A OR2x2_ASAP7_75t_R A OR3x1_ASAP7_75t_R A
    XOR2x1_ASAP7_75t_R A AO21x1_ASAP7_75t_R B}
set inverting_kinds {INVx1_ASAP7_75t_R A INVx3_ASAP7_75t_R A NOR2x1_ASAP7_75t_R A XNOR2x1_ASAP7_75t_R A
    AOI21x1_ASAP7_75t_R B}
set stage_delay_ps 9.0
set stage_reach_um 30.0
set setup_keep_ps 60.0
set hold_target_ps [expr {$hold_margin + 5.0}]

# one spare in series ahead of a pin, fed from a net; returns the new net
proc put_in_series {spare input_pin net} {
    set name eco_hold_[incr ::hold_stages]
    eco_move [$spare getName] $input_pin [$net getName]
    eco_move [$spare getName] Y $name
    return [[ord::get_db_block] findNet $name]
}

set patch_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_i*_flop_* [$inst getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
        lappend patch_flops $inst
    }
}
set hold_stages 0
for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -global_routing
    set short {}
    foreach flop $patch_flops {
        set pin [get_pins [$flop getName]/D]
        set slack [get_property $pin slack_min]
        if {$slack < $hold_target_ps && [get_property $pin slack_max] > $setup_keep_ps} {
            lappend short [list $flop $slack]
        }
    }
    puts "eco hold round $round: [llength $short] spare flops under $hold_target_ps ps"
    if {![llength $short]} break
    set free [free_spares $delay_kinds]
    set free_inverting [free_spares $inverting_kinds]
    global_route -start_incremental
    set ::eco_touched {}
    set ::eco_lost {}
    foreach item $short {
        lassign $item flop slack
        # half the estimate a round, since the stages also lengthen the wire
        set stages [expr {int(ceil(($hold_target_ps - $slack) / $stage_delay_ps / 2.0))}]
        set net [[$flop findITerm D] getNet]
        lassign [instance_centre $flop] x y
        set reach [expr {$stage_reach_um * $dbu * ($round > 3 ? 2 : 1)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set spare [take_nearest free $x $y $reach]
            if {$spare ne "NULL"} {
                set net [put_in_series $spare [dict get $delay_kinds [[$spare getMaster] getName]] $net]
                continue
            }
            set first [take_nearest free_inverting $x $y $reach]
            set second [take_nearest free_inverting $x $y $reach]
            if {$first eq "NULL" || $second eq "NULL"} break
            set net [put_in_series $first [dict get $inverting_kinds [[$first getMaster] getName]] $net]
            set net [put_in_series $second [dict get $inverting_kinds [[$second getMaster] getName]] $net]
        }
        eco_move [$flop getName] D [$net getName]
    }
    incr rerouted [reroute_touched]
}
record_figure eco_metal hold_delay_stages $hold_stages
record_figure eco_metal nets_rerouted $rerouted

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations {*}[route_time_options $route_time_limit] \
    -output_drc $eco_dir/eco_drc.rpt
check_routes $eco_dir/eco_drc_check.rpt
lassign [router_markers $eco_dir/eco_drc_check.rpt] markers notch_markers
record_figure eco_metal drc_markers $markers
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
record_figure eco_metal antenna_violations $antennas

# cells and places must be those of the base
set moved 0
foreach {name location master} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        incr moved
    }
}
record_figure eco_metal cells_added [expr {[llength [$block getInsts]] - $cells_before}]
record_figure eco_metal cells_moved_or_changed $moved
if {$moved || [llength [$block getInsts]] != $cells_before} {
    error "the change added, moved or changed cells"
}

# Extraction drops the router's patches from the database, so the database is written first.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $eco_dir/final.spef
}
record_figures eco_metal
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $eco_dir/hold.rpt
