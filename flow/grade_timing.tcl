foreach name {TIMING_DB TIMING_SPEF TIMING_CORNER TIMING_OUT CLK_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        error "grade_timing: $name is not set"
    }
}
set corner $::env(TIMING_CORNER)
set timing_corners [list $corner]
set stage_database $::env(TIMING_DB)
if {[info exists ::env(TIMING_MODE_SDC)]} {
    set mode_sdc $::env(TIMING_MODE_SDC)
}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(TIMING_SPEF)

# reports in ns, as the sign-off reports are
set_cmd_units -time ns
set out $::env(TIMING_OUT)
file mkdir $out
set side [expr {$corner eq "slow" ? "max" : "min"}]
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
puts "grade_timing: period $::env(CLK_PERIOD_PS) ps, corner $corner, worst $side slack [format %.1f $worst] ps"

# every endpoint within 150 ps of a miss, so that each class of path shows its worst
report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.150 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$corner.rpt
set summary [open $out/$corner.summary w]
puts $summary "period_ps $::env(CLK_PERIOD_PS)"
puts $summary "corner $corner"
puts $summary "worst_${side}_slack_ps [format %.1f $worst]"
close $summary

# the worst path of each clock group, and of each interface's inputs and outputs
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $out/$corner.groups.rpt
foreach {interface patterns} {s_field s_field_* m_sec m_sec_* m_enc m_enc_* s_axil s_axil_* control {rst_n axil_rst_n axil_clk_en scan_en scan_in* scan_out*}} {
    foreach direction {input output} {
        set matched [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $matched] == 0} continue
        set file $out/$corner.port_${interface}_$direction.rpt
        if {$direction eq "input"} {
            report_checks -from $matched -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $file
        } else {
            report_checks -to $matched -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $file
        }
    }
}

# the enables of the memories' clock gates, checked at the gates' clock pins
source flow/memory_gates.tcl
set gates [memory_gates]
set summary [open $out/$corner.summary a]
set report [open $out/$corner.memory_gates.rpt w]
foreach gate $gates {
    set pin [get_pins [$gate getName]/ENA]
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path eq ""} {
        error "grade_timing: no path to [$gate getName]/ENA"
    }
    # in the command units set above, ns
    set slack [expr {[get_property $path slack] * 1e3}]
    puts $summary "memory_gate [$gate getName] [join [memory_pins_behind $gate] ,] enable_${side}_slack_ps [format %.1f $slack]"
    with_output_to_variable text [list report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 4]
    puts $report $text
}
close $report
close $summary
puts "grade_timing: [llength $gates] memory clock gates, their enables' slack in $out/$corner.summary"
