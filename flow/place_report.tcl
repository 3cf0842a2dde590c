set stage_input 9_detail_place
source flow/load.tcl

estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir

# placed timing, slow corner, functional mode, ideal clocks
check_setup -verbose > $report_dir/place_check_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report_dir/place_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $report_dir/place_hold.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/place_electrical.rpt

# summary
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_wns -digits 1 >> $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
