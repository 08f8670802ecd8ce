set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bounds
# a tie cell may sit at most 40 um from each of its loads, Manhattan, so that
# a tie net stays a short local wire; groups are formed 8 um inside that,
# because legalization moved ties along the crowded memory edges by up to 10 um
set reach [expr {40 * $dbu}]
set group_reach [expr {32 * $dbu}]

# the tie cells set no limits of their own, so the library defaults hold
set liberty [open [lindex $::env(LIB_FILES) 0]]
set text [read $liberty]
close $liberty
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> max_fanout] ||
    ![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> max_capacitance]} {
  utl::error FLW 62 "no default fanout or capacitance limit in [lindex $::env(LIB_FILES) 0]"
}
set max_fanout [expr {int($max_fanout)}]

# wire capacitance charged from the tie to each load on its own, which
# overstates a shared route; the value lies above the fitted Metal2 to Metal5
# values with the slow corner's 12%
set wire_capacitance [expr {2.0e-4 / $dbu}]

# keep-out of the macros with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

# a point outside every keep-out, off the nearest edge of the one it falls in
proc tie_site {keepouts x y} {
  set clearance [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $keepouts {
    lassign $box xlo ylo xhi yhi
    if {$x <= $xlo || $x >= $xhi || $y <= $ylo || $y >= $yhi} {
      continue
    }
    set moves [list [list [expr {$x - $xlo}] [expr {$xlo - $clearance}] $y] \
      [list [expr {$xhi - $x}] [expr {$xhi + $clearance}] $y] \
      [list [expr {$y - $ylo}] $x [expr {$ylo - $clearance}]] \
      [list [expr {$yhi - $y}] $x [expr {$yhi + $clearance}]]]
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

# tie nets and their loads
# nets that are dont_touch, reach a port, carry a clock or feed a dont_touch
# cell stay as they are, and so do the spare cells and their ties
set outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ties {}
set aside 0
set loads {}
set pool {}
set capacitances {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $outputs $master]} {
    continue
  }
  set output [$inst findITerm [dict get $outputs $master]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set members {}
  set movable [expr {![$inst isDoNotTouch] && ![$net isDoNotTouch] && [llength [$net getBTerms]] == 0 &&
    ![string match spare_* [$inst getName]] &&
    [$net getSigType] ni {CLOCK POWER GROUND ANALOG}}]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch] || [string match spare_* [[$iterm getInst] getName]]} {
      set movable 0
    }
    lappend members $iterm
  }
  if {!$movable || [llength $members] == 0} {
    incr aside
    continue
  }
  lappend ties $inst

  # memories keep ties of their own, so that a later change to one
  # memory's test pins leaves the logic and the other memories alone
  set first_key {}
  foreach iterm $members {
    set load [$iterm getInst]
    set key [list $master [expr {[[$load getMaster] isBlock] ? [$load getName] : "logic"}]]
    if {$first_key eq ""} {
      set first_key $key
    }
    set cell_pin "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $capacitances $cell_pin]} {
      set port [[sta::find_liberty_cell [[$load getMaster] getName]] find_liberty_port [[$iterm getMTerm] getName]]
      dict set capacitances $cell_pin [get_property $port capacitance]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 63 "no location for [$load getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend loads $key [list $iterm $x $y [dict get $capacitances $cell_pin] $inst]
  }
  dict lappend pool $first_key $inst
}
set before [llength $ties]

# groups, grown from the lowest x outwards to the nearest loads of the same
# constant while the site of the tie stays within reach of every load
set groups {}
dict for {key members} $loads {
  set grid {}
  set index 0
  foreach member $members {
    lassign $member iterm x y
    dict lappend grid "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }
  set taken {}
  set order {}
  set index 0
  foreach member $members {
    lappend order [list $index [lindex $member 1] [lindex $member 2]]
    incr index
  }
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry seed seed_x seed_y
    if {[dict exists $taken $seed]} {
      continue
    }
    set candidates {}
    set column [expr {$seed_x / $reach}]
    set row [expr {$seed_y / $reach}]
    for {set i -2} {$i <= 2} {incr i} {
      for {set j -2} {$j <= 2} {incr j} {
        set cell "[expr {$column + $i}] [expr {$row + $j}]"
        if {![dict exists $grid $cell]} {
          continue
        }
        foreach other [dict get $grid $cell] {
          if {$other == $seed || [dict exists $taken $other]} {
            continue
          }
          lassign [lindex $members $other] iterm x y
          lappend candidates [list $other [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
        }
      }
    }
    set group [list $seed]
    set site [tie_site $keepouts $seed_x $seed_y]
    foreach candidate [lsort -integer -index 1 $candidates] {
      if {[llength $group] >= $max_fanout} {
        break
      }
      set trial [concat $group [lindex $candidate 0]]
      set xs [lmap member $trial {lindex $members $member 1}]
      set ys [lmap member $trial {lindex $members $member 2}]
      set trial_site [tie_site $keepouts [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      lassign $trial_site site_x site_y
      set fits 1
      set load_capacitance 0.0
      foreach member $trial {
        lassign [lindex $members $member] iterm x y capacitance
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$distance > $group_reach} {
          set fits 0
          break
        }
        set load_capacitance [expr {$load_capacitance + $capacitance + $distance * $wire_capacitance}]
      }
      if {$fits && $load_capacitance <= $max_capacitance} {
        set group $trial
        set site $trial_site
      }
    }
    foreach member $group {
      dict set taken $member 1
    }
    lappend groups [list $key $site [lmap member $group {lindex $members $member}]]
  }
}

# one tie cell for each group, taken from the ties the group already has
# where possible
set kept {}
set created 0
set heaviest 0.0
set held 0
foreach group $groups {
  lassign $group key site members
  set tie ""
  foreach member $members {
    set original [lindex $member 4]
    if {![dict exists $kept $original] && [dict exists $pool $key] && $original in [dict get $pool $key]} {
      set tie $original
      break
    }
  }
  if {$tie eq "" && [dict exists $pool $key]} {
    foreach original [dict get $pool $key] {
      if {![dict exists $kept $original]} {
        set tie $original
        break
      }
    }
  }
  # a new tie takes a cell name apart from its net's, since a netlist that
  # names a cell and a net alike loses the net's parasitics
  if {$tie eq ""} {
    set master [lindex $key 0]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_share_${created}_tie"]
    [$tie findITerm [dict get $outputs $master]] connect [odb::dbNet_create $block "tie_share_$created"]
    incr created
  }
  dict set kept $tie 1
  set net [[$tie findITerm [dict get $outputs [[$tie getMaster] getName]]] getNet]

  lassign $site site_x site_y
  set master [$tie getMaster]
  $tie setLocation [expr {$site_x - [$master getWidth] / 2}] [expr {$site_y - [$master getHeight] / 2}]
  $tie setPlacementStatus PLACED

  set load_capacitance 0.0
  foreach member $members {
    lassign $member iterm x y capacitance
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    set load_capacitance [expr {$load_capacitance + $capacitance + $distance * $wire_capacitance}]
  }
  set heaviest [expr {max($heaviest, $load_capacitance)}]

  # the repair steps give every memory pin a tie of its own again, so a
  # shared memory tie is kept under dont_touch
  if {[lindex $key 1] ne "logic" && [llength $members] > 1} {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr held
  }
}

# freed ties and their nets
set removed 0
foreach tie $ties {
  if {[dict exists $kept $tie]} {
    continue
  }
  set net [[$tie findITerm [dict get $outputs [[$tie getMaster] getName]]] getNet]
  odb::dbInst_destroy $tie
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    utl::error FLW 64 "tie net [$net getName] still has loads"
  }
  odb::dbNet_destroy $net
  incr removed
}

# legal sites for the moved ties
detailed_placement
check_placement -verbose

# reach after legalization
set farthest 0
set beyond 0
dict for {tie _} $kept {
  set output [$tie findITerm [dict get $outputs [[$tie getMaster] getName]]]
  lassign [$output getAvgXY] _ tie_x tie_y
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] _ x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
      incr beyond
    }
  }
}

utl::info FLW 65 [format "tie cells: %d shared ones became %d (%d new, %d removed), %d left as they were;\
fanout up to %d, largest load %.3f pF of %.3f pF, %d memory ties under dont_touch" \
  $before [dict size $kept] $created $removed $aside $max_fanout $heaviest $max_capacitance $held]
utl::info FLW 66 [format "tie cells: farthest load %.1f um after legalization, %d loads beyond %.0f um" \
  [expr {$farthest / double($dbu)}] $beyond [expr {$reach / double($dbu)}]]
