source [file join [file dirname [info script]] read_flat.tcl]

report_parasitic_annotation -report_unannotated
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
