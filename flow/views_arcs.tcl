# compared ports
# Inputs are taken on clk alone. The register side's inputs are captured by axil_clk in flat
# timing but against clk, at another edge, in the model.
set arc_clock clk
set arc_inputs {s_field_tvalid m_sec_tready m_enc_tready axil_clk_en}
# The response codes (s_axil_bresp, s_axil_rresp) are tied to OKAY and have no arc.
set arc_output_groups {
    field s_field_tready
    section m_sec_*
    encoder m_enc_*
    register {s_axil_*ready s_axil_*valid s_axil_rdata*}
    scan scan_out*
}

# The compared ports get zero budgets against the clock port in place of the SDC's, so that each
# figure is the block's own: the latest and earliest input arrival that the first register
# takes, and the clock to output delay of each group. A missing path is an error.
proc write_port_arcs {file corner} {
    global arc_clock arc_inputs arc_output_groups
    set clock [get_clocks $arc_clock]
    set lines {}

    foreach port $arc_inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    set groups {}
    foreach {group pattern} $arc_output_groups {
        set ports [get_ports -filter "direction == output" $pattern]
        if {![llength $ports]} {
            error "no output port matches $pattern"
        }
        dict set groups $group $ports
        set_output_delay 0 -clock $clock $ports
    }

    foreach port $arc_inputs {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $corner \
                -group_path_count 1] 0]
            if {$path eq ""} {
                error "no $delay path from $port at the $corner corner"
            }
            set slack [get_property $path slack]
            set value [expr {$check eq "setup" ? $slack : -$slack}]
            lappend lines [format "%-6s %-20s %-16s %9.2f" $corner $check $port $value]
        }
    }

    dict for {group ports} $groups {
        foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
            set arrivals {}
            foreach port $ports {
                set path [lindex [find_timing_paths -to $port -path_delay $delay -scenes $corner -group_path_count 1] 0]
                if {$path eq ""} {
                    error "no $delay path to [get_full_name $port] at the $corner corner"
                }
                lappend arrivals [get_property $path arrival]
            }
            set value [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
            lappend lines [format "%-6s %-20s %-16s %9.2f" $corner $check $group $value]
        }
    }

    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}
