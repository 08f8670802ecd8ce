# port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::stage_report 4_cts_timing
source [file dirname [info script]]/report_stage.tcl
