# estimates of the router at global routing, for scripts/rc_correlation.py

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(DUMP_LIBS) {
  read_liberty -corner [expr {[string match *fast* $lib] ? "fast" : "slow"}] $lib
}
read_db $::env(DUMP_DB)
set out $::env(DUMP_OUT)

# routed lengths and net types of a routed database
if {[info exists ::env(DUMP_ROUTED)]} {
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/drt_length.csv
  set types [open $out/net_types.csv w]
  foreach net [[ord::get_db_block] getNets] {
    puts $types "[$net getName] [$net getSigType] [llength [$net getITerms]]"
  }
  close $types
  exit
}

# estimate as the flow makes it
source $::env(DUMP_RC)
estimate_parasitics -global_routing -spef_file $out/est.spef

# length on each layer and cuts of each via layer, read back as capacitance
# and resistance from estimates in which only that layer counts
set wires {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}
proc only_rc {wires cuts counted} {
  foreach corner {slow fast} {
    foreach layer $wires {
      set value [expr {$layer eq $counted ? 1e-3 : 0}]
      set_layer_rc -corner $corner -layer $layer -resistance $value -capacitance $value
    }
    foreach layer $cuts {
      set_layer_rc -corner $corner -via $layer -resistance [expr {$layer eq $counted ? 1e-3 : 0}]
    }
  }
}
foreach layer [concat $wires $cuts] {
  only_rc [concat Metal1 $wires] $cuts $layer
  estimate_parasitics -global_routing -spef_file $out/layer_$layer.spef
}

