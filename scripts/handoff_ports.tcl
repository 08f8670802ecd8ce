set design $::env(PORTS_DESIGN)
foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $design

proc direction {word} {
  string map {INPUT input OUTPUT output INOUT inout} $word
}

# ports of the netlist
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  puts "netlist [$term getName] [direction [$term getIoType]]"
}

# pins of the abstract; the supply pins have no port in the netlist
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "Error: no LEF macro $design"
  exit 1
}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  puts "lef [$term getName] [direction [$term getIoType]]"
}

# ports of each timing model, bus members one by one and without the supplies
foreach lib $::env(PORTS_MODELS) {
  read_liberty $lib
  set cell [get_lib_cells -quiet [file rootname [file tail $lib]]/$design]
  if {$cell eq ""} {
    puts "Error: no Liberty cell $design in $lib"
    exit 1
  }
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts "liberty:[file tail $lib] [$member bus_name] [sta::liberty_port_direction $member]"
      }
      $members finish
    } else {
      puts "liberty:[file tail $lib] [$port bus_name] [sta::liberty_port_direction $port]"
    }
  }
  $ports finish
}
