# placed timing at the slow corner

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full -fields {fanout capacitance} -digits 3 >> $report
puts "placed timing in $report"
