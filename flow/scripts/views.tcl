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

# clock tree windows for the level above, which delays its own tree to the
# middle of these; late arrivals of the sinks behind each clock port, at a
# few input slews, since the view's ports are driven ideally
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $clock] + 6}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

set windows [open $::env(VIEW_OUT)/${design}_$corner.clock w]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  if {$port eq "" || ![get_property $port is_port]} {
    continue
  }
  set name [get_full_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach slew {0 0.05 0.1 0.2 0.4} {
    set_input_transition $slew $port
    set times {}
    foreach pin $sinks {
      set time [late_arrival $pin $name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "views: no sink of $name has an arrival"
    }
    set times [lsort -real $times]
    puts $windows "$name $slew [lindex $times 0] [lindex $times end] [llength $times]"
  }
}
close $windows
