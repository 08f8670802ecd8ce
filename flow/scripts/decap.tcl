# decap goes in before detailed routing, so that the router sees its Metal1
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set ratio $::env(DECAP_RATIO)
set decap_cells [list \
  [[ord::get_db] findMaster sg13g2_decap_8] 35.5e-15 \
  [[ord::get_db] findMaster sg13g2_decap_4] 17.9e-15]

estimate_parasitics -global_routing

# target from the clock trees, which switch in full every cycle
set clock_farads 0.0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    continue
  }
  set clock_farads [expr {$clock_farads + [$sta_net capacitance $scene max]}]
  incr clock_nets
}
set target [expr {$ratio * $clock_farads}]
utl::info FLW 90 [format "decap: %d clock nets, %.1f pF, target %.0f pF" \
  $clock_nets [expr {$clock_farads * 1e12}] [expr {$target * 1e12}]]

# free sites by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set gaps [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  dict lappend gaps $index [list [$box xMin] [$box xMax]]
  dict set row_orient $index [$row getOrient]
}
set taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  set first [expr {([$box yMin] - $core_y) / $row_height}]
  set last [expr {([$box yMax] - $core_y + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}

# blockage and macro edges need not lie on the sites, so gaps are snapped
dict for {index spans} $gaps {
  set free {}
  set used {}
  if {[dict exists $taken $index]} {
    set used [lsort -integer -index 0 [dict get $taken $index]]
  }
  foreach span $spans {
    lassign $span origin end
    set start $origin
    set ends {}
    foreach cell $used {
      lassign $cell left right
      if {$right <= $start || $left >= $end} {
        continue
      }
      if {$left > $start} {
        lappend ends $start $left
      }
      set start [expr {max($start, $right)}]
    }
    if {$end > $start} {
      lappend ends $start $end
    }
    foreach {left right} $ends {
      set left [expr {$origin + ($left - $origin + $site_width - 1) / $site_width * $site_width}]
      set right [expr {$origin + ($right - $origin) / $site_width * $site_width}]
      if {$right > $left} {
        lappend free [list $left $right]
      }
    }
  }
  dict set gaps $index $free
}

# weights from the dynamic power of each cell at the flow's activities, in
# bins of 42 sites by 5 rows
set bin_width [expr {42 * $site_width}]
set bin_rows 5
set core_x [[$block getCoreArea] xMin]
set weights [dict create]
set columns [expr {([[$block getCoreArea] xMax] - $core_x) / $bin_width + 1}]
set bands [expr {([[$block getCoreArea] yMax] - $core_y) / $row_height / $bin_rows + 1}]
for {set column 0} {$column < $columns} {incr column} {
  for {set band 0} {$band < $bands} {incr band} {
    dict set weights [list $column $band] 0.0
  }
}
set total_watts 0.0
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching
  set watts [expr {$internal + $switching}]
  lassign [$inst getLocation] x y
  set bin [list [expr {($x - $core_x) / $bin_width}] [expr {($y - $core_y) / $row_height / $bin_rows}]]
  if {![dict exists $weights $bin]} {
    dict set weights $bin 0.0
  }
  dict set weights $bin [expr {[dict get $weights $bin] + $watts}]
  set total_watts [expr {$total_watts + $watts}]
}

# fill each bin's gaps up to its share, busiest bin first; a bin without
# room hands the rest to its neighbours
set quota [dict create]
dict for {bin watts} $weights {
  dict set quota $bin [expr {$target * $watts / $total_watts}]
}
set order [lsort -real -decreasing -stride 2 -index 1 $weights]
set placed 0
set placed_farads 0.0
set done [dict create]
foreach {bin watts} $order {
  lassign $bin column band
  set left [expr {$core_x + $column * $bin_width}]
  set right [expr {$left + $bin_width}]
  set need [dict get $quota $bin]
  for {set index [expr {$band * $bin_rows}]} {$index < ($band + 1) * $bin_rows && $need > 0} {incr index} {
    if {![dict exists $gaps $index]} {
      continue
    }
    set free {}
    foreach gap [dict get $gaps $index] {
      lassign $gap start end
      set start [expr {max($start, $left)}]
      set stop [expr {min($end, $right)}]
      foreach {master farads} $decap_cells {
        while {$need > 0.5 * $farads && $stop - $start >= [$master getWidth]} {
          set cell [odb::dbInst_create $block $master "decap_$placed"]
          $cell setOrient [dict get $row_orient $index]
          $cell setLocation $start [expr {$core_y + $index * $row_height}]
          $cell setPlacementStatus PLACED
          set start [expr {$start + [$master getWidth]}]
          set need [expr {$need - $farads}]
          set placed_farads [expr {$placed_farads + $farads}]
          incr placed
        }
      }
      # keep what is left of the gap on both sides of the bin
      lassign $gap gap_start gap_end
      if {$gap_start < $left} {
        lappend free [list $gap_start [expr {min($gap_end, $left)}]]
      }
      if {$start < $gap_end} {
        lappend free [list $start $gap_end]
      }
    }
    dict set gaps $index $free
  }
  dict set done $bin 1
  if {$need > 0} {
    set open {}
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
      set next [list [expr {$column + $dx}] [expr {$band + $dy}]]
      if {![dict exists $done $next]} {
        lappend open $next
      }
    }
    foreach next $open {
      if {[dict exists $quota $next]} {
        dict set quota $next [expr {[dict get $quota $next] + $need / [llength $open]}]
      }
    }
  }
}

global_connect
check_placement
utl::info FLW 91 [format "decap: %d cells, %.0f pF" $placed [expr {$placed_farads * 1e12}]]
