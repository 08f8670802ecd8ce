foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# partition netlist first, so that the top links through it
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

read_spef [lindex $::env(CHECK_SPEF) 0]
foreach instance $::env(CHECK_PARTITIONS) {
  read_spef -path $instance [lindex $::env(CHECK_SPEF) 1]
}

set ::clock_tree_built 1
foreach constraints $::env(CHECK_SDC) {
  read_sdc $constraints
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
