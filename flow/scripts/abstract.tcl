foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)

# the views would count the port driving cells into every arc, so the ports
# are driven ideally here
set_drive 0 [all_inputs]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
set design $::env(ABSTRACT_DESIGN)
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$design.lef
}
