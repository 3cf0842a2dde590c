# options of the layout tool beyond OpenROAD's commands, which the flow's stages take through
# these procedures; another tool gives its own file in FLOW_HOOKS

# the tree builder spends skew on timing unless it is bounded
proc tree_skew_options {max_skew} {
    return [list -max_skew $max_skew]
}

# a detailed route that does not converge stops at this limit, in minutes
proc route_time_options {minutes} {
    return [list -droute_time_limit $minutes]
}

# the router's checker alone, on the routed database
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# sizing and buffering give slack beyond their target for area and power
proc optimization_settings {} {
    set_opt_config -spend_slack 1
}
