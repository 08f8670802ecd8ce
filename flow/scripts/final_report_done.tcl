set ::stage_report 6_final_timing
source [file dirname [info script]]/report_stage.tcl
