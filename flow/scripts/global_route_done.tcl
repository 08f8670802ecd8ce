source [file dirname [info script]]/tie_reach.tcl

set ::stage_report 5_1_grt_timing
source [file dirname [info script]]/report_stage.tcl
