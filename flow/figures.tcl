# A stage starts its file of figures afresh.
proc clear_figures {stage} {
    global flow_dir
    file delete $flow_dir/reports/$stage.figures
}

# one figure of a stage, appended to its file of figures
proc record_figure {stage name value} {
    global flow_dir
    file mkdir $flow_dir/reports
    set file [open $flow_dir/reports/$stage.figures a]
    puts $file [format "%-18s %-24s %s" $stage $name $value]
    close $file
}

# slack at each corner, cells and their area
proc record_figures {stage} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {check min_max} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
            record_figure $stage ${check}_ws_${corner}_ps [format %.1f $worst]
            record_figure $stage ${check}_tns_${corner}_ps [format %.1f $total]
        }
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    record_figure $stage cells $cells
    record_figure $stage cell_area_um2 [format %.1f $area]
}

# markers in a report of the router's checker, and those of them against the die's notch
proc router_markers {file} {
    set total 0
    set notch 0
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr total
        } elseif {[string match "*srcs:*obstruction:*" $line]} {
            incr notch
        }
    }
    close $report
    list $total $notch
}
