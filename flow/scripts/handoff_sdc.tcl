foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the project's SDC runs in a second interpreter, where every SDC command
# writes itself out with its objects as text; the port delays that count from
# the mean clock arrival are kept aside until the arrivals are measured
set reader [interp create]
set records {}
set comments {}
set used_clocks {}

proc emit {record} {
  global records comments
  foreach line $comments {
    lappend records [list comment $line]
  }
  set comments {}
  lappend records $record
}

proc command_line {words} {
  set line {}
  foreach word $words {
    if {[string index $word 0] eq "\x01"} {
      lappend line [string range $word 1 end]
    } else {
      lappend line [list $word]
    }
  }
  join $line " "
}

proc sdc_command {name args} {
  emit [list command [command_line [concat [list $name] $args]]]
  return ""
}

proc port_delay {name args} {
  global used_clocks
  set side both
  set clock ""
  set reference ""
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { set reference [lindex $args [incr index]] }
      -min - -max { set side [string range $word 1 end] }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {![string match "\x02*" $reference]} {
    return [sdc_command $name {*}$args]
  }
  lassign $values delay objects
  if {![string is double -strict $delay] || $objects eq "" || $side eq "both"} {
    error "$name: expected -min or -max, a delay and ports, got $args"
  }
  if {$clock ni $used_clocks} {
    lappend used_clocks $clock
  }
  emit [list delay $name $side $clock $delay $objects $flags]
  return ""
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
               all_registers current_design} {
  $reader alias $query apply {{query args} {
    if {[llength $args]} {
      return "\x01\[$query [join [lmap word $args { list $word }] " "]\]"
    }
    return "\x01\[$query\]"
  }} $query
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_clock_latency
                 set_clock_transition set_case_analysis set_timing_derate set_driving_cell set_drive set_load
                 set_max_fanout set_max_transition set_max_capacitance set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_propagated_clock} {
  $reader alias $command sdc_command $command
}
foreach command {set_input_delay set_output_delay} {
  $reader alias $command port_delay $command
}
$reader alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin "\x02$clock" }}

# an SDC beside the mode's own is read in line; any other sourced file holds
# helper procs, which the measured arrivals below replace
proc translate {file} {
  global reader comments
  set directory [file dirname [file normalize $::env(HANDOFF_SDC)]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pending ""
  foreach line [split $text "\n"] {
    append pending $line "\n"
    if {![info complete $pending]} continue
    set command [string trim $pending]
    set pending ""
    if {$command eq ""} {
      set comments {}
      emit [list blank]
      continue
    }
    if {[string index $command 0] eq "#"} {
      lappend comments $command
      continue
    }
    $reader eval [list info script $file]
    if {[regexp {^source\s+(.*)$} $command -> argument]} {
      set sourced [file normalize [$reader eval [list subst $argument]]]
      if {[file dirname $sourced] eq $directory} {
        translate $sourced
      } else {
        set comments {}
      }
      continue
    }
    # below the group label, the comment over a control block speaks of the
    # flow's session, not of the design
    if {[regexp {^(if|foreach)\s} $command]} {
      set comments [lrange $comments 0 0]
    }
    $reader eval $command
  }
}
translate [file normalize $::env(HANDOFF_SDC)]

# the constraints without the port delays set the clocks for the measurement
foreach record $records {
  if {[lindex $record 0] eq "command"} {
    uplevel #0 [lindex $record 1]
  }
}
set_propagated_clock [all_clocks]

# mean early and late latency of the clock's rising-edge registers, as
# sign-off counts them: macros, clock gates and dividers are no sinks
proc arrivals {clock} {
  set early 0.0
  set late 0.0
  set count 0
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f pin_early pin_late] != 2} continue
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  if {$count == 0} {
    error "no register takes $clock"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

set corner $::env(HANDOFF_CORNER)
foreach clock $used_clocks {
  set measured($clock) [arrivals $clock]
  puts "arrival $clock [join $measured($clock) " "]"
}

# port delays as plain numbers from the clock edge at the port; the timer
# takes a reference register's late arrival for max delays and its early
# arrival for min delays, of inputs and outputs alike
proc delay_value {name side clock budget} {
  lassign $::measured($clock) early late
  set offset [expr {$side eq "max" ? $late : $early}]
  if {$name eq "set_output_delay"} {
    set offset [expr {-$offset}]
  }
  format %.3f [expr {$budget + $offset}]
}

set noted {}
set channel [open $::env(HANDOFF_OUT) w]
set previous blank
foreach record $records {
  set kind [lindex $record 0]
  if {$kind eq "blank" && $previous eq "blank"} continue
  switch $kind {
    blank { puts $channel "" }
    comment { puts $channel [lindex $record 1] }
    command { puts $channel [lindex $record 1] }
    delay {
      lassign $record kind name side clock budget objects flags
      if {$clock ni $noted} {
        lassign $measured($clock) early late count
        set mean [format %.3f [expr {($early + $late) / 2}]]
        puts $channel "# $clock port delays count from the $clock edge at the port. Their budgets count from the"
        puts $channel "# mean arrival at its $count registers, $mean ns at the $corner corner\
          ([format %.3f $early] early, [format %.3f $late] late"
        puts $channel "# with the derates), added to input delays and taken off output delays, the late arrival"
        puts $channel "# for max delays and the early one for min delays, as the timer takes a reference pin."
        lappend noted $clock
      }
      set words [concat [list $name -clock $clock -$side] $flags [list [delay_value $name $side $clock $budget]]]
      puts $channel "[join $words " "] [string range $objects 1 end]"
    }
  }
  set previous $kind
}
if {$previous ne "blank"} {
  puts $channel ""
}
puts $channel "# routed clock trees"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
