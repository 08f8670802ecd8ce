foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# block_views leaves the port driving cells out of the constraints, since
# the model would count them into every arc; the port budgets follow the
# routed tree
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the views come from the functional constraints, because test_clk on both
# clock ports tied the scan ports to clk_core and set a minimum period of
# 10.36 ns on it; scan_en is released so that each scan port keeps its arcs
# on the clock of its own chain
unset_case_analysis [get_ports scan_en]

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
write_timing_model -library_name ${design}_$corner $::env(VIEW_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
