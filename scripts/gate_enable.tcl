source [file join [file dirname [info script]] read_flat.tcl]

# edge and arrival times of a full-clock report, as {launch_edge launch capture_edge capture}
proc clock_times {report start_pin end_pin} {
  set edges {}
  set launch ""
  set capture ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> time pin]} {
      if {$pin eq $start_pin && $launch eq ""} {
        set launch $time
      } elseif {$pin eq $end_pin && [llength $edges] == 2} {
        set capture $time
      }
    }
  }
  if {[llength $edges] != 2 || $launch eq "" || $capture eq ""} {
    return {}
  }
  lassign $edges launch_edge capture_edge
  return [list $launch_edge [expr {$launch - $launch_edge}] $capture_edge [expr {$capture - $capture_edge}]]
}

set index 0
foreach band $::env(CHECK_PARTITIONS) {
  set flop [get_cells -quiet "u_seq.region_en\\\[$index\\\]*"]
  set gate [get_cells -quiet $band/u_region_gate.u_cell]
  incr index
  if {[llength $flop] != 1 || [llength $gate] != 1} {
    puts "gate $band missing"
    continue
  }
  set start_pin "[get_full_name $flop]/CLK"
  set clock_pin "[get_full_name $gate]/CLK"
  set enable_pin [get_pins [get_full_name $gate]/GATE]

  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $flop -to $enable_pin -path_delay $delay]
    if {[llength $ends] != 1} {
      puts "gate $band $check no path"
      continue
    }
    set end [lindex $ends 0]
    set clock [get_name [$end target_clk]]
    set period [sta::time_sta_ui [[$end target_clk] period]]
    with_output_to_variable report {
      report_checks -from $flop -to $enable_pin -path_delay $delay -format full_clock_expanded -digits 3
    }
    puts $report
    set times [clock_times $report $start_pin $clock_pin]
    if {![llength $times]} {
      puts "gate $band $check unparsed"
      continue
    }
    lassign $times launch_edge launch capture_edge capture
    puts [format "gate %s %s start %s clock %s period %.3f launch_edge %.3f launch %.3f capture_edge %.3f capture %.3f slack %.3f" \
      $band $check [get_full_name $flop] $clock $period $launch_edge $launch $capture_edge $capture \
      [sta::time_sta_ui [$end slack]]]
  }
}
