set stage_input [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "10_cts"}]
if {[info exists ::env(CLOCK_DATABASE)]} {
    set stage_database $::env(CLOCK_DATABASE)
}
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir [expr {[info exists ::env(CLOCK_REPORTS)] ? $::env(CLOCK_REPORTS) : "$flow_dir/reports"}]
file mkdir $report_dir
set failures {}

# net of a clock's source, a port or a pin
proc source_net {clock} {
    set block [ord::get_db_block]
    set source [lindex [get_property $clock sources] 0]
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
        return [[$block findBTerm [get_full_name $source]] getNet]
    }
    lassign [split [get_full_name $source] /] instance pin
    return [[[$block findInst $instance] findITerm $pin] getNet]
}

# early and late arrival of a clock's rising edge at a pin, in ps, or nothing
proc rise_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

source flow/memory_gates.tcl

# trees
# A clock has a tree when its source drives buffers or clock gates alone: no register or macro
# clock pin may hang on the source's own net.
foreach clock [all_clocks] {
    set net [source_net $clock]
    set direct 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *DF* [$master getName]]} {
            incr direct
        } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
            incr buffers
        }
    }
    if {$direct || !$buffers} {
        lappend failures "[get_name $clock] has no tree: $direct register and macro clock pins and $buffers buffers on [$net getName]"
    }
}

# sinks by kind
# Port registers launch a path to an output or capture one from an input other than the clock.
set inputs [delete_from_list [all_inputs] [get_ports $clock_port]]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

set memory_gates [dict create]
set report [open $report_dir/clock_report.rpt w]
puts $report "database $stage_input, propagated clocks on placement estimates"
puts $report [format "%-9s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
foreach clock [all_clocks] {
    set sets [dict create "port registers" {} "all registers" {} macros {}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_name $clock] in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
                dict lappend sets macros $pin
            }
        }
    }
    # the clock gates of the memories: their clock pins, ahead of the memories' by the gates' delay
    dict set sets "memory gates" {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[llength [memory_pins_behind $inst]]} {
            set pin [get_pins [$inst getName]/CLK]
            if {[get_name $clock] in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
                dict lappend sets "memory gates" $pin
                dict lappend memory_gates [get_name $clock] [$inst getName]
            }
        }
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        # clock gates are no sinks of the tree
        if {[string match ICG* [get_property $cell ref_name]]} continue
        dict lappend sets "all registers" $pin
        if {[dict exists $port_cells [get_full_name $cell]]} {
            dict lappend sets "port registers" $pin
        }
    }
    foreach corner $timing_corners {
        dict for {kind pins} $sets {
            set middles {}
            foreach pin $pins {
                set arrival [rise_arrival $clock $pin $corner]
                if {[llength $arrival] == 2} {
                    lappend middles [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                }
            }
            if {![llength $middles]} {
                if {$kind ni {macros "memory gates"}} {
                    lappend failures "[get_name $clock] reaches no $kind at the $corner corner"
                }
                puts $report [format "%-9s %-6s %-15s %6d %8s %8s %8s %8s" [get_name $clock] $corner $kind 0 - - - -]
                continue
            }
            set low [tcl::mathfunc::min {*}$middles]
            set high [tcl::mathfunc::max {*}$middles]
            set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
            puts $report [format "%-9s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner $kind \
                [llength $middles] $low $mean $high [expr {$high - $low}]]
        }
    }
}

# each memory gate: the rise at its clock pin and at the memory clock pin that it drives
puts $report ""
puts $report [format "%-9s %-6s %-42s %-48s %8s %8s %8s" clock corner gate memory_pin gate_ps memory_ps delay_ps]
foreach clock [all_clocks] {
    if {![dict exists $memory_gates [get_name $clock]]} continue
    foreach corner $timing_corners {
        foreach gate [lsort [dict get $memory_gates [get_name $clock]]] {
            set inst [$block findInst $gate]
            set at_gate [rise_arrival $clock [get_pins $gate/CLK] $corner]
            foreach memory_pin [memory_pins_behind $inst] {
                set at_memory [rise_arrival $clock [get_pins $memory_pin] $corner]
                if {[llength $at_gate] != 2 || [llength $at_memory] != 2} {
                    lappend failures "no arrival at $gate or $memory_pin at the $corner corner"
                    continue
                }
                set gate_ps [expr {([lindex $at_gate 0] + [lindex $at_gate 1]) / 2}]
                set memory_ps [expr {([lindex $at_memory 0] + [lindex $at_memory 1]) / 2}]
                puts $report [format "%-9s %-6s %-42s %-48s %8.1f %8.1f %8.1f" [get_name $clock] $corner $gate \
                    $memory_pin $gate_ps $memory_ps [expr {$memory_ps - $gate_ps}]]
            }
        }
    }
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "clock report: [llength [all_clocks]] clocks with trees, $report_dir/clock_report.rpt"
