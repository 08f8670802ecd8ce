# timing at the end of a stage, both corners
# the caller sets ::stage_report to the report's base name

set report $::env(REPORTS_DIR)/$::stage_report.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing of $::stage_report in $report"
