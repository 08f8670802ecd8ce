# the top's own clk_core tree hangs on clk_core_top, which a chain of
# buffers beside the trunk's centre delays so that the middle of the top's
# sinks meets the middle of the partitions' sinks; each partition's window
# behind its clock port comes with its routed views, and the chain length
# and the size of clk_core_top are those that leave the smaller worse error
# of the two corners, since a stage shifts the slow corner about 2.4 times
# as far as the fast one

set ::tap_master sg13g2_buf_2
set ::tap_stage_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}
set ::tap_roots {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::tap_corners {slow fast}

proc tap_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    error "clock tap: no clk_core arrival at [get_full_name $pin] ($corner)"
  }
  return $late
}

# {slew first last} rows of a partition view's clk_core window
proc tap_window_rows {corner} {
  set path [file join $::env(BAND_ABSTRACT) bb_band_$corner.clock]
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "clk_core"} {
      lappend rows [lrange $line 1 3]
    }
  }
  close $file
  if {[llength $rows] < 2} {
    error "clock tap: no clk_core window in $path"
  }
  return [lsort -real -index 0 $rows]
}

# window behind the port at the port's slew, linear between the rows
proc tap_window_at {rows slew} {
  set below [lindex $rows 0]
  foreach row [lrange $rows 1 end] {
    set above $row
    if {[lindex $row 0] >= $slew} {
      break
    }
    set below $row
  }
  set span [expr {[lindex $above 0] - [lindex $below 0]}]
  set share [expr {$span > 0 ? ($slew - [lindex $below 0]) / $span : 0.0}]
  return [list [expr {[lindex $below 1] + $share * ([lindex $above 1] - [lindex $below 1])}] \
    [expr {[lindex $below 2] + $share * ([lindex $above 2] - [lindex $below 2])}]]
}

# the slow corner's slew is the largest and the fast corner's the smallest
proc tap_partitions {corner} {
  set rows [tap_window_rows $corner]
  set first ""
  set last ""
  foreach inst [get_cells -filter "ref_name == bb_band" *] {
    set port [get_pins [get_full_name $inst]/clk_core]
    set slew [get_property $port [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    lassign [tap_window_at $rows $slew] early late
    set arrival [tap_arrival $port $corner]
    set early [expr {$arrival + $early}]
    set late [expr {$arrival + $late}]
    if {$first eq "" || $early < $first} {
      set first $early
    }
    if {$last eq "" || $late > $last} {
      set last $late
    }
  }
  if {$first eq ""} {
    error "clock tap: no partition on clk_core"
  }
  return [list $first $last]
}

# the top's own sinks, registers and memories
proc tap_top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne "bb_band"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc tap_top {corner sinks} {
  set times [lsort -real [lmap pin $sinks {tap_arrival $pin $corner}]]
  return [list [lindex $times 0] [lindex $times end]]
}

# chain cells in order from the centre
proc tap_chain {} {
  set cells {}
  set net [[[$::block findInst clk_core_centre_buffer] findITerm X] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clk_core_top_delay_*_buffer [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
}

# n stages between the centre and clk_core_top; returns the nets whose pins changed
proc tap_set_chain {count} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set centre [$block findInst clk_core_centre_buffer]
  set input [[$block findInst clk_core_top_buffer] findITerm A]
  set chain [tap_chain]

  # the trunk is kept from repair by dont_touch, which also bars these edits
  set held [concat [list $centre [$input getInst] [[$centre findITerm X] getNet]] $chain \
    [lmap cell $chain {[$cell findITerm X] getNet}]]
  foreach object $held {
    $object setDoNotTouch 0
  }
  while {[llength $chain] > $count} {
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set net [[$last findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    set feed [expr {[llength $chain] ? [[[lindex $chain end] findITerm X] getNet] : [[$centre findITerm X] getNet]}]
    $input connect $feed
  }

  # new stages go on above the centre, numbered on from the last
  set location [$centre getLocation]
  set x [expr {[lindex $location 0] + round(12 * $dbu)}]
  set y [lindex $location 1]
  set index 0
  foreach cell $chain {
    set index [expr {max($index, [scan [$cell getName] clk_core_top_delay_%d_buffer] + 1)}]
  }
  while {[llength $chain] < $count} {
    set feed [$input getNet]
    set name clk_core_top_delay_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_master] ${name}_buffer]
    $inst setLocation $x [expr {$y + round((20 + 10 * $index) * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    $input disconnect
    [$inst findITerm X] connect $net
    $input connect $net
    lappend chain $inst
    incr index
  }
  foreach object [concat [list $centre [$input getInst] [[$centre findITerm X] getNet]] $chain \
    [lmap cell $chain {[$cell findITerm X] getNet}]] {
    $object setDoNotTouch 1
  }
  return [concat [list [[$centre findITerm X] getNet]] [lmap cell $chain {[$cell findITerm X] getNet}]]
}

# middles of the partitions' sinks, and of the top's own sinks counted
# from the input of clk_core_top, at each corner
proc tap_measure {sinks} {
  set input [get_pins clk_core_top_buffer/A]
  set measured {}
  foreach corner $::tap_corners {
    lassign [tap_partitions $corner] first last
    lassign [tap_top $corner $sinks] top_first top_last
    dict set measured $corner [list [expr {($first + $last) / 2.0}] \
      [expr {($top_first + $top_last) / 2.0 - [tap_arrival $input $corner]}]]
  }
  return $measured
}

# errors of the top's middle against the partitions' with the chain as it stands
proc tap_errors {measured} {
  set input [get_pins clk_core_top_buffer/A]
  set errors {}
  dict for {corner values} $measured {
    lassign $values target offset
    dict set errors $corner [expr {[tap_arrival $input $corner] + $offset - $target}]
  }
  return $errors
}

proc tap_worst {errors} {
  return [tcl::mathfunc::max {*}[lmap {corner error} $errors {expr {abs($error)}}]]
}

proc tap_report {stage count errors} {
  set text [join [lmap {corner error} $errors {format "%s %+.3f ns" $corner $error}] ", "]
  set root [[[$::block findInst clk_core_top_buffer] getMaster] getName]
  set stages [lmap cell [tap_chain] {[$cell getMaster] getName}]
  set mix [join [lmap master $::tap_stage_masters {
    format "%d %s" [llength [lsearch -all -exact $stages $master]] $master
  }] ", "]
  utl::info FLW 72 "clock tap at $stage: $count stages ($mix) and $root, top sinks against the partitions' middle: $text"
}

# stage masters by how many of each of tap_stage_masters, in chain order
proc tap_set_masters {counts} {
  set chain [tap_chain]
  set index 0
  foreach master $::tap_stage_masters count $counts {
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [lindex $chain $index]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      incr index
    }
  }
}

# the mix of stage masters with the smallest worse error, the chain's nets
# kept; shift adds a foreseen change to each corner's error
# every split of count stages over the stage masters
proc tap_mixes {count kinds} {
  if {$kinds == 1} {
    return [list [list $count]]
  }
  set mixes {}
  for {set first 0} {$first <= $count} {incr first} {
    foreach rest [tap_mixes [expr {$count - $first}] [expr {$kinds - 1}]] {
      lappend mixes [concat $first $rest]
    }
  }
  return $mixes
}

proc tap_fine {measured {shift {}}} {
  set best {}
  foreach counts [tap_mixes [llength [tap_chain]] [llength $::tap_stage_masters]] {
    # one delay cell at most, which weighs about five buffer stages
    if {[lindex $counts end] > 1} {
      continue
    }
    tap_set_masters $counts
    set errors [tap_errors $measured]
    if {[llength $shift]} {
      set errors [dict map {corner error} $errors {expr {$error + [dict get $shift $corner]}}]
    }
    if {![llength $best] || [tap_worst $errors] < [lindex $best 0]} {
      set best [list [tap_worst $errors] $counts $errors]
    }
  }
  tap_set_masters [lindex $best 1]
  return $best
}

proc tap_set_root {master} {
  set inst [$::block findInst clk_core_top_buffer]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}
