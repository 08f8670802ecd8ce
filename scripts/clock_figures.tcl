source [file join [file dirname [info script]] read_flat.tcl]

# late rising arrival of a clock at a pin, in ns
proc arrival {pin clock} {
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

set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_macro]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
        lappend macro_pins $pin
      }
    }
  }
}

proc spread {kind name times} {
  set times [lsort -real -index 0 $times]
  set first [lindex $times 0]
  set last [lindex $times end]
  puts "figure $kind $name sinks [llength $times] earliest [lindex $first 0] [lindex $first 1] latest [lindex $last 0] [lindex $last 1]"
}

# sinks of each partition and of the top on their own
proc sink_group {name} {
  foreach instance $::env(CHECK_PARTITIONS) {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

foreach clock $::env(CHECK_CLOCKS) {
  set times {}
  array unset grouped
  foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] $macro_pins] {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      set name [get_full_name $pin]
      lappend times [list $time $name]
      lappend grouped([sink_group $name]) [list $time $name]
    }
  }
  spread clock $clock $times
  puts "figure mean $clock [mean_clock_arrival $clock]"
  if {$::env(CHECK_PARTITIONS) ne ""} {
    foreach group [lsort [array names grouped]] {
      spread group "$clock $group" $grouped($group)
    }
  }
}

# partition clock ports and regional gates seen from the top
foreach instance $::env(CHECK_PARTITIONS) {
  set latest ""
  foreach pin [get_pins -of_objects [get_nets $instance/clk_core] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set time [arrival $pin clk_core]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  puts "figure port $instance/clk_core $latest"
  puts "figure gate $instance/u_region_gate [arrival [get_pins $instance/u_region_gate.u_cell/CLK] clk_core]"
}
