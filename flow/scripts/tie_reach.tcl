set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bounds
# every functional load must lie within 40 um of its tie, Manhattan; a load
# from 38 um on gets a tie of its own, and the 2 um cover a cell that the
# repair after detailed routing resizes and the pin points that the check
# reads from the LEF, which lie up to 0.2 um off the ones measured here
set bound [expr {40 * $dbu}]
set reach [expr {38 * $dbu}]

# far loads
# tie sharing holds the shared ties of the memories and partitions under
# dont_touch, so a held net is taken only when every load is a macro pin;
# spare ties, the revision field's ties and nets on ports, clocks or
# dont_touch cells stay as they are
set outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# cells of a row to shift so that lo to hi comes free, each pushed on by the
# one before it towards the given side; empty when a fixed span or the row's
# end is met
proc shifts {spans lo hi side row_xlo row_xhi} {
  set moves {}
  if {$side eq "right"} {
    set push $hi
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b inst
      if {$b <= $lo} {
        continue
      }
      if {$a >= $push} {
        break
      }
      if {$inst eq ""} {
        return {}
      }
      lappend moves [list $inst $push]
      set push [expr {$push + $b - $a}]
    }
    return [expr {$push <= $row_xhi ? [list ok $moves] : {}}]
  }
  set push $lo
  foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span a b inst
    if {$a >= $hi} {
      continue
    }
    if {$b <= $push} {
      break
    }
    if {$inst eq ""} {
      return {}
    }
    set push [expr {$push - ($b - $a)}]
    lappend moves [list $inst $push]
  }
  return [expr {$push >= $row_xlo ? [list ok $moves] : {}}]
}

# a tie on the free site nearest each far load, its output pin measured;
# where no free site lies within reach, which happens along the crowded
# memory edges, the nearest site within reach is cleared by shifting the
# fewest cells of its row; a load with no site within reach keeps its tie
global_route -start_incremental
set created {}
set shifted {}
set removed 0
# rounds until no functional load is left beyond reach
for {set round 0} {$round < 4} {incr round} {
  # far loads
  set far {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $outputs $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm [dict get $outputs $master]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] in {CLOCK POWER GROUND ANALOG}} {
      continue
    }
    set held [expr {[$inst isDoNotTouch] || [$net isDoNotTouch]}]
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load isDoNotTouch] || ($held && ![[$load getMaster] isBlock])} {
        set usable 0
        break
      }
      lappend loads $iterm
    }
    if {!$usable} {
      continue
    }
    lassign [$output getAvgXY] _ tie_x tie_y
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 110 "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach} {
        lappend far [list $iterm $master $held $x $y]
      }
    }
  }
  if {![llength $far]} {
    break
  }

  # spans of the rows
  # rows are cut at the macros, so a row's height holds several of them;
  # placed cells, macros with their halos and placement blockages take their
  # spans of every row they cover, and only a placed standard cell may be
  # shifted; a shift can take a load away from its tie, which the next round
  # then finds
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
  set taken {}
  proc take_span {xlo ylo xhi yhi inst} {
    upvar rows rows taken taken row_height row_height row_base row_base
    set first [expr {$row_base + max(0, ($ylo - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < $yhi} {incr y $row_height} {
      if {$y + $row_height > $ylo && [dict exists $rows $y]} {
        dict lappend taken $y [list $xlo $xhi $inst]
      }
    }
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
      take_span [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] {}
    } else {
      take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {$status eq "PLACED" && [[$inst getMaster] isCore] ? $inst : ""}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}
  }

  foreach entry $far {
    lassign $entry iterm master held pin_x pin_y
    set cell [[ord::get_db] findMaster $master]
    set width [$cell getWidth]
    set pin_box [[$cell findMTerm [dict get $outputs $master]] getBBox]
    set offset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set offset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best {}
    set cleared {}
    dict for {row_y segments} $rows {
      if {abs($row_y + $row_height / 2 - $pin_y) > $reach} {
        continue
      }
      foreach segment $segments {
        lassign $segment row_xlo row_xhi site orient
        set pin_dy [expr {$orient eq "MX" ? $row_height - $offset_y : $offset_y}]
        set row_spans {}
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {[lindex $span 1] > $row_xlo && [lindex $span 0] < $row_xhi} {
              lappend row_spans $span
            }
          }
        }
        set spans [lsort -integer -index 0 $row_spans]
        lappend spans [list $row_xhi $row_xhi {}]
        set gap_lo $row_xlo
        foreach span $spans {
          lassign $span span_lo span_hi
          set lo [expr {$row_xlo + (($gap_lo - $row_xlo + $site - 1) / $site) * $site}]
          set hi [expr {$row_xlo + (($span_lo - $width - $row_xlo) / $site) * $site}]
          if {$span_lo - $width >= $row_xlo && $lo <= $hi} {
            set x [expr {$row_xlo + (($pin_x - $offset_x - $row_xlo) / $site) * $site}]
            set x [expr {min(max($x, $lo), $hi)}]
            set distance [expr {abs($x + $offset_x - $pin_x) + abs($row_y + $pin_dy - $pin_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $x $row_y $orient {}]
            }
          }
          set gap_lo [expr {max($gap_lo, $span_hi)}]
        }

        set x [expr {$row_xlo + (($pin_x - $offset_x - $row_xlo) / $site) * $site}]
        set x [expr {min(max($x, $row_xlo), $row_xhi - $width)}]
        set distance [expr {abs($x + $offset_x - $pin_x) + abs($row_y + $pin_dy - $pin_y)}]
        if {$distance > $reach} {
          continue
        }
        foreach side {right left} {
          set plan [shifts $row_spans $x [expr {$x + $width}] $side $row_xlo $row_xhi]
          if {[llength $plan]} {
            set moves [lindex $plan 1]
            if {![llength $cleared] || [llength $moves] < [llength [lindex $cleared 4]] ||
                ([llength $moves] == [llength [lindex $cleared 4]] && $distance < [lindex $cleared 0])} {
              set cleared [list $distance $x $row_y $orient $moves]
            }
          }
        }
      }
    }
    if {![llength $best] || ([lindex $best 0] > $reach && [llength $cleared])} {
      set best $cleared
    }
    if {![llength $best] || [lindex $best 0] > $reach} {
      utl::warn FLW 112 "no site within reach for a tie near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign $best distance x y orient moves

    # shifted cells keep their row and orientation
    if {[llength $moves]} {
      set spans [dict get $taken $y]
      foreach move $moves {
        lassign $move inst new_x
        set old_x [lindex [$inst getLocation] 0]
        $inst setLocation $new_x $y
        set spans [lmap span $spans {
          expr {[lindex $span 2] eq $inst ? [list $new_x [expr {$new_x + [lindex $span 1] - [lindex $span 0]}] $inst] : $span}
        }]
        dict set shifted [$inst getName] [expr {abs($new_x - $old_x)}]
      }
      dict set taken $y $spans
    }

    # a tie takes a cell name apart from its net's, as in tie sharing
    set index [llength $created]
    set tie [odb::dbInst_create $block $cell "tie_reach_${index}_tie"]
    set net [odb::dbNet_create $block "tie_reach_$index"]
    [$tie findITerm [dict get $outputs $master]] connect $net
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}] {}]

    # the database refuses to change a dont_touch net, so the hold is lifted
    # for the move and the new tie and net take it over
    set old_net [$iterm getNet]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    if {$held} {
      $old_net setDoNotTouch 1
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
    }
    lappend created $tie

    # a tie whose last load left goes with its net
    set rest [$old_net getITerms]
    if {[llength $rest] == 1} {
      set old_tie [[lindex $rest 0] getInst]
      set old_y [lindex [$old_tie getLocation] 1]
      dict set taken $old_y [lsearch -all -inline -not -index 2 -exact [dict get $taken $old_y] $old_tie]
      $old_tie setDoNotTouch 0
      $old_net setDoNotTouch 0
      set created [lsearch -all -inline -not -exact $created $old_tie]
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
      incr removed
    }
  }
}

# the sites are legal already, so the legalizer runs on the new ties alone
# to confirm them
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $created} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# reach after legalization
set farthest 0
set beyond 0
foreach tie $created {
  set output [$tie findITerm [dict get $outputs [[$tie getMaster] getName]]]
  lassign [$output getAvgXY] _ tie_x tie_y
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] _ x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $bound} {
        incr beyond
      }
    }
  }
}
set largest_shift [expr {[dict size $shifted] ? [tcl::mathfunc::max {*}[dict values $shifted]] : 0}]
utl::info FLW 111 [format "tie reach, %d rounds: %d loads beyond %.0f um took ties of their own, farthest of them %.1f um\
from its new tie, %d beyond %.0f um; %d old ties left without loads removed; %d cells shifted to clear sites,\
by up to %.2f um" [expr {$round + 1}] [llength $created] [expr {$reach / double($dbu)}] [expr {$farthest / double($dbu)}] $beyond \
  [expr {$bound / double($dbu)}] $removed [dict size $shifted] [expr {$largest_shift / double($dbu)}]]
