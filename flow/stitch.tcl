set stage_input 7_global_place
source flow/load.tcl

set db [ord::get_db]
set scan_net [[$block findBTerm $scan_enable_port] getNet]

# instance centre in um
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Splits items {x y ...} into groups of at most size, in strips along x and runs along y
proc cluster {items size} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set strips [expr {int(ceil(sqrt($count)))}]
    set per_strip [expr {int(ceil(double([llength $items]) / $strips))}]
    set groups {}
    set sorted [lsort -real -index 0 $items]
    for {set start 0} {$start < [llength $sorted]} {incr start $per_strip} {
        set strip [lsort -real -index 1 [lrange $sorted $start [expr {$start + $per_strip - 1}]]]
        set runs [expr {int(ceil(double([llength $strip]) / $size))}]
        set per_run [expr {int(ceil(double([llength $strip]) / $runs))}]
        for {set first 0} {$first < [llength $strip]} {incr first $per_run} {
            lappend groups [lrange $strip $first [expr {$first + $per_run - 1}]]
        }
    }
    return $groups
}

# scan_en tree from global placement
# The placer buffered scan_en, with inverter pairs, for the scan inputs too. Its cells are taken
# out, and the tree is built again below for the pins that keep scan_en after stitching.
set sinks {}
set tree_nets [list [list $scan_net 0]]
set tree_cells {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    lassign [lindex $tree_nets $index] net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master - kind]} {
            lappend tree_cells $inst
            lappend tree_nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_net
}
foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_en: [llength $tree_cells] cells of global placement removed, [llength $sinks] pins"

# flops by clock
# Flops of the register clock are told by the clock that reaches their clock pin. They form a
# chain of their own, filled up with the core flops nearest to them, so that each chain crosses
# between the clocks at most once.
set register_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    lassign [centre $inst] x y
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {$register_clock in $clocks} {
        lappend register_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}
set flop_count [expr {[llength $register_flops] + [llength $core_flops]}]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chain_count))}]
if {[llength $register_flops] > $chain_length} {
    error "[llength $register_flops] flops on $register_clock do not fit one chain of $chain_length"
}

# register chain
# The core flops nearest to the register flops' centre come first, west to east, then the
# register flops in rows from south to north.
set sum_x 0.0
set sum_y 0.0
foreach flop $register_flops {
    set sum_x [expr {$sum_x + [lindex $flop 0]}]
    set sum_y [expr {$sum_y + [lindex $flop 1]}]
}
set centre_x [expr {$sum_x / max(1, [llength $register_flops])}]
set centre_y [expr {$sum_y / max(1, [llength $register_flops])}]
set by_distance [lsort -real -index 3 [lmap flop $core_flops {
    lassign $flop x y
    linsert $flop end [expr {hypot($x - $centre_x, $y - $centre_y)}]
}]]
set fill [expr {$chain_length - [llength $register_flops]}]
set register_chain [lsort -real -index 0 [lrange $by_distance 0 [expr {$fill - 1}]]]
set core_flops [lrange $by_distance $fill end]
set row_pitch [expr {4 * $row_height}]
set rows [dict create]
foreach flop $register_flops {
    dict lappend rows [expr {int(floor([lindex $flop 1] / $row_pitch))}] $flop
}
set eastward 1
foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend register_chain {*}[lsort -real $order -index 0 [dict get $rows $row]]
    set eastward [expr {!$eastward}]
}

# core chains
# The other flops are cut into bands of equal count from south to north. Each chain runs east
# through the southern half of its band and back west through the northern half, so that both
# ends lie near the scan ports on the west edge.
set chains {}
set band_count [expr {$scan_chain_count - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set start 0
for {set band 0} {$band < $band_count} {incr band} {
    set end [expr {($band + 1) * [llength $core_flops] / $band_count}]
    set members [lrange $core_flops $start [expr {$end - 1}]]
    set half [expr {[llength $members] / 2}]
    set out [lsort -real -increasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 0 [lrange $members $half end]]
    lappend chains [concat $out $back]
    set start $end
}
lappend chains $register_chain

# stitching
# The chain's first scan input takes its scan_in port, each next one the QN net of the flop
# before it, and scan_out takes the last QN net in place of the constant that synthesis left.
set record [open $flow_dir/scan_chains.txt w]
puts $record "# chain index instance"
set chain_index 0
set lengths {}
foreach chain $chains {
    set in_term [$block findBTerm "scan_in\[$chain_index\]"]
    set out_term [$block findBTerm "scan_out\[$chain_index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "chain $chain_index has no scan_in or scan_out port"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $in_term connect $previous
    }
    set position 0
    foreach flop $chain {
        set inst [lindex $flop 2]
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
            $output connect $previous
        }
        puts $record "$chain_index $position [$inst getName]"
        incr position
    }

    # constant on scan_out and the cells left without a load
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} break
        set next_net "NULL"
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
    lappend lengths $position
    incr chain_index
}
close $record
puts "stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    [llength $register_flops] on $register_clock in chain [expr {$chain_index - 1}]"

# scan_en tree
# Built bottom up, each level grouping its loads by place under one buffer, until the port
# drives no more than one group.
set buffer_master [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set level 0
set added 0
while {[llength $loads] > $scan_enable_fanout} {
    set items [lmap iterm $loads { linsert [centre [$iterm getInst]] end $iterm }]
    set next_loads {}
    foreach group [cluster $items $scan_enable_fanout] {
        set sum_x 0.0
        set sum_y 0.0
        set groups {}
        foreach item $group {
            lassign $item x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend groups [[$iterm getInst] getGroup]
        }
        # A buffer and its net take different names, because a netlist reader rejects a cell
        # and a wire of one name.
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$added"]
        set net [odb::dbNet_create $block "scan_enable_${level}_$added"]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
        $buffer setPlacementStatus PLACED
        # A buffer whose loads all lie in the register fence joins it.
        if {[llength [lsort -unique $groups]] == 1 && [lindex $groups 0] ne "NULL"} {
            [lindex $groups 0] addInst $buffer
        }
        lappend next_loads [$buffer findITerm A]
        incr added
    }
    set loads $next_loads
    incr level
}
global_connect
puts "scan_en: $added buffers on $level levels, [llength $loads] loads on the port"

write_db $flow_dir/7_stitch.odb
write_def $flow_dir/7_stitch.def
