read_db $::env(NETLIST_DB)

# fill, decap and tap cells have no signal pin and stay in the physical netlist only
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "physical cells: [lsort $physical]"

set design $::env(NETLIST_DESIGN)
write_verilog -remove_cells $physical $::env(NETLIST_OUT)/$design.v
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)/${design}_physical.v
