set stage_input [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "14_fill"}]
source flow/load.tcl

set list_file $flow_dir/reports/spares.csv
set report_file $flow_dir/reports/spares_check.rpt
set failures {}
set clock_name ""
foreach clock [all_clocks] {
    if {$clock_port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
        set clock_name [get_name $clock]
    }
}
if {$clock_name eq ""} {
    error "no clock is defined on the port $clock_port"
}

# list of the spares stage
set entries {}
set source [open $list_file]
foreach line [split [read $source] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} continue
    lappend entries [split $line ,]
}
close $source
if {![llength $entries]} {
    error "$list_file lists no spare cell"
}

# every spare as listed
set flops 0
foreach entry $entries {
    lassign $entry name master_name island x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name is gone"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $master_name} {
        lappend failures "$name is $master, listed as $master_name"
    }
    lassign [$inst getLocation] at_x at_y
    if {abs($at_x - round($x * $dbu)) > 1 || abs($at_y - round($y * $dbu)) > 1} {
        lappend failures [format "%s stands at %.3f %.3f um, listed at %s %s" $name \
            [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] $x $y]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch] && ![string match *_flop_* $name]} {
        lappend failures "$name is not held against repair"
    }
    set tag [format spare_i%02d $island]
    set tie [string match "${tag}_tie_*" $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$tie} {
                if {$net eq "NULL"} {
                    lappend failures "$pin drives nothing"
                    continue
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match "${tag}_*" [[$load getInst] getName]]} {
                        lappend failures "$pin reaches [[$load getInst] getName], outside its island"
                    }
                }
            } elseif {$net ne "NULL"} {
                lappend failures "$pin drives [$net getName]"
            }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            incr flops
            set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
            if {$net eq "NULL" || $clock_name ni $clocks} {
                lappend failures "$pin is not on the $clock_name tree"
            }
        } else {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getName]
                    }
                }
            }
            if {![string match "${tag}_tie_*" $driver]} {
                lappend failures "$pin is not tied low in its island"
            }
        }
    }
}

set report [open $report_file w]
puts $report "database $stage_input, [llength $entries] spare and tie cells listed, $flops spare flops"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    exit 1
}
puts "spares check: [llength $entries] cells as listed in $stage_input, $report_file"
