source [file join [file dirname [info script]] read_flat.tcl]

source $::env(CHECK_ACTIVITY)
report_activity_annotation

# pins of a clock net and the buffers below it, down to the register clock pins
proc clock_fanout {pin} {
  set found [list $pin]
  set next [list $pin]
  while {[llength $next]} {
    set driver [lindex $next 0]
    set next [lrange $next 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      lappend found $load
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        lappend found $output
        lappend next $output
      }
    }
  }
  return $found
}

# the timer takes a clock through its gate unchanged, so the gated trees get the toggle rate that the
# regional enable allows in this window
foreach band $::env(CHECK_PARTITIONS) {
  set pins [clock_fanout [get_pins $band/u_region_gate.u_cell/GCLK]]
  set duty $gate_duty($band)
  set_power_activity -pins $pins -activity [expr {2.0 * $duty}] -duty [expr {0.5 * $duty}] -clock clk_core
  puts "gated $band [llength $pins] pins enable $duty"
}

report_power -digits 6
