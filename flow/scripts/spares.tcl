set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area_limit $spare_area_limit

set logic {
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
}
set flop_master sg13g2_sdfrbpq_1
set flop_count 2

# tie fanout
# the tie cells set no limits of their own, so the library default holds
set liberty [open [lindex $::env(LIB_FILES) 0]]
set text [read $liberty]
close $liberty
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> max_fanout]} {
  utl::error FLW 120 "no default fanout limit in [lindex $::env(LIB_FILES) 0]"
}
set max_fanout [expr {int($max_fanout)}]
set low_pins [expr {$flop_count}]
dict for {master count} $logic {
  set inputs 0
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  incr low_pins [expr {$count * $inputs}]
}
set low_ties [expr {($low_pins + $max_fanout - 1) / $max_fanout}]
set high_ties [expr {($flop_count + $max_fanout - 1) / $max_fanout}]

# footprint, flops and ties in the lower row, logic in the upper
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lower_row [list $flop_master $flop_count sg13g2_tiehi $high_ties sg13g2_tielo 1]
set upper_row [concat $logic [list sg13g2_tielo [expr {$low_ties - 1}]]]
set widths {}
set cluster_area 0
foreach cells [list $lower_row $upper_row] {
  set width 0
  dict for {master count} $cells {
    set size [$db findMaster $master]
    incr width [expr {$count * [$size getWidth]}]
    set cluster_area [expr {$cluster_area + $count * [$size getWidth] * double([$size getHeight])}]
  }
  lappend widths $width
}
set cluster_width [tcl::mathfunc::max {*}$widths]
set cluster_height [expr {2 * $row_height}]
set cluster_area [expr {$cluster_area / $dbu / $dbu}]

# keep-outs: macros with their halos, hard blockages and the port strips
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set blocked $keepouts

# where the port buffers stand in a strip in front of the pins, each edge
# with pins keeps that strip along the run of its pins
set die [$block getDieArea]
set strip [expr {round([expr {[info exists spare_port_strip] ? $spare_port_strip : 0}] * $dbu)}]
set edges {}
set port_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict lappend edges $edge [expr {$edge in {west east} ? $y : $x}]
    lappend port_pins [list $x $y]
  }
}
dict for {edge positions} [expr {$strip > 0 ? $edges : {}}] {
  set low [expr {[tcl::mathfunc::min {*}$positions] - $strip}]
  set high [expr {[tcl::mathfunc::max {*}$positions] + $strip}]
  switch $edge {
    west { lappend keepouts [list [$die xMin] $low [expr {[$die xMin] + $strip}] $high] }
    east { lappend keepouts [list [expr {[$die xMax] - $strip}] $low [$die xMax] $high] }
    south { lappend keepouts [list $low [$die yMin] $high [expr {[$die yMin] + $strip}]] }
    north { lappend keepouts [list $low [expr {[$die yMax] - $strip}] $high [$die yMax]] }
  }
}

# global placement leaves some cells in macro halos and blockages, which
# legalization then moves out to the nearest edge, so they are counted there
proc spare_outside {core keepouts x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach keepout $keepouts {
      lassign $keepout xlo ylo xhi yhi
      if {$x <= $xlo || $x >= $xhi || $y <= $ylo || $y >= $yhi} {
        continue
      }
      set moves {}
      foreach move [list [list [expr {$x - $xlo}] $xlo $y] [list [expr {$xhi - $x}] $xhi $y] \
        [list [expr {$y - $ylo}] $x $ylo] [list [expr {$yhi - $y}] $x $yhi]] {
        lassign $move _ to_x to_y
        if {$to_x > [$core xMin] && $to_x < [$core xMax] && $to_y >= [$core yMin] && $to_y <= [$core yMax] ||
            $to_y > [$core yMin] && $to_y < [$core yMax] && $to_x >= [$core xMin] && $to_x <= [$core xMax]} {
          lappend moves $move
        }
      }
      if {![llength $moves]} {
        return [list $x $y]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] _ x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# clock port behind a register's clock net, through buffers, inverters, the
# clock gates and the clock muxes' functional input
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
      sg13g2_mux2_* { set pin A0 }
      sg13g2_buf_* - sg13g2_inv_* { set pin A }
      default { return "" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# functional cells after global placement, binned by 5 um
set core [$block getCoreArea]
set bin [expr {5 * $dbu}]
set flops {}
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [spare_outside $core $blocked $x $y] x y
  dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
  set name [string map {"\\" ""} [$inst getName]]
  if {[string match sg13g2_sdf* [$master getName]] &&
      ![regexp {(_sync|u_rst_[a-z]+)\.stage\[} $name]} {
    set clock [[$inst findITerm CLK] getNet]
    if {![info exists spare_clock_ports] || [spare_clock_port $clock] in $spare_clock_ports} {
      lappend flops [list $x $y $clock [[$inst findITerm SCE] getNet]]
    }
  }
}

# the port buffers, the scan stitching's buffers and the hold repair's
# buffers on port nets join beside the pins later on
foreach pin $port_pins {
  lassign $pin x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  lassign [spare_outside $core $blocked $x $y] x y
  dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
}
# repair and hold buffers, the tie-reach step's ties and the clock tree's
# buffers join where global placement left room, so the grid must reach the
# free rows themselves: points every 5 um over the core, outside macros with
# their halos and hard blockages
set step [expr {5 * $dbu}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set inside 0
    foreach keepout $blocked {
      lassign $keepout xlo ylo xhi yhi
      if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
    }
  }
}
set points [dict values $bins]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

# a cluster whose box lies in the core and clear of every keep-out
proc spare_fits {core keepouts box} {
  lassign $box xlo ylo xhi yhi
  if {$xlo < [$core xMin] || $ylo < [$core yMin] || $xhi > [$core xMax] || $yhi > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout klo_x klo_y khi_x khi_y
    if {$xlo < $khi_x && $xhi > $klo_x && $ylo < $khi_y && $yhi > $klo_y} {
      return 0
    }
  }
  return 1
}

# nearest legal-ish centre to a wanted one, on the rows and sites; the
# offsets are tried by Manhattan distance in 5 um steps
set offsets {}
set steps [expr {round($spare_reach * $dbu) / $bin}]
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    if {abs($i) + abs($j) <= $steps} {
      lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $bin}] [expr {$j * $bin}]]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]
# with a box in p = x + y and q = x - y, only a centre inside it is taken
proc spare_site {x y {box {}}} {
  upvar core core keepouts keepouts offsets offsets row_height row_height site_width site_width
  upvar cluster_width width cluster_height height
  foreach offset $offsets {
    lassign $offset _ dx dy
    set row [expr {round(($y + $dy - $height / 2 - [$core yMin]) / double($row_height))}]
    set ylo [expr {[$core yMin] + $row * $row_height}]
    set column [expr {round(($x + $dx - $width / 2 - [$core xMin]) / double($site_width))}]
    set xlo [expr {[$core xMin] + $column * $site_width}]
    set cx [expr {$xlo + $width / 2}]
    set cy [expr {$ylo + $height / 2}]
    if {[llength $box]} {
      lassign $box p_low p_high q_low q_high
      if {$cx + $cy < $p_low || $cx + $cy > $p_high || $cx - $cy < $q_low || $cx - $cy > $q_high} {
        continue
      }
    }
    if {[spare_fits $core $keepouts [list $xlo $ylo [expr {$xlo + $width}] [expr {$ylo + $height}]]]} {
      return [list $cx $cy]
    }
  }
  return {}
}

# staggered grid: in the coordinates p = x + y and q = x - y a Manhattan
# radius r is a square of side 2r, so squares of the grid tile the plane
# and each holds the points nearest its centre; in x and y the centres form
# rows one radius apart, sites two radii apart along a row and shifted by
# one radius from row to row; the phases are scored by the squares with
# points in them and those of them that no legal place serves whole, since
# a cluster may not stand in a macro's halo or beyond the core, and the best
# four are completed
proc spare_squares {p_phase q_phase} {
  upvar reach reach points points
  set side [expr {2 * $reach}]
  set squares {}
  foreach point $points {
    lassign $point x y
    set p [expr {$x + $y}]
    set q [expr {$x - $y}]
    set key [list [expr {int(floor(double($p - $p_phase) / $side + 0.5))}] \
      [expr {int(floor(double($q - $q_phase) / $side + 0.5))}]]
    if {[dict exists $squares $key]} {
      lassign [dict get $squares $key] p_low p_high q_low q_high
      dict set squares $key [list [expr {min($p_low, $p)}] [expr {max($p_high, $p)}] \
        [expr {min($q_low, $q)}] [expr {max($q_high, $q)}]]
    } else {
      dict set squares $key [list $p $p $q $q]
    }
  }
  return $squares
}

# whether a legal place for a cluster lies in a box of p and q, tried on a
# grid of 7 by 7 centres over the box
proc spare_feasible {box} {
  upvar core core keepouts keepouts row_height row_height site_width site_width
  upvar cluster_width width cluster_height height
  lassign $box p_low p_high q_low q_high
  if {$p_low > $p_high || $q_low > $q_high} {
    return 0
  }
  for {set i 0} {$i <= 6} {incr i} {
    for {set j 0} {$j <= 6} {incr j} {
      set p [expr {$p_low + ($p_high - $p_low) * $i / 6}]
      set q [expr {$q_low + ($q_high - $q_low) * $j / 6}]
      set x [expr {($p + $q) / 2}]
      set y [expr {($p - $q) / 2}]
      set row [expr {round(($y - $height / 2 - [$core yMin]) / double($row_height))}]
      set ylo [expr {[$core yMin] + $row * $row_height}]
      set column [expr {round(($x - $width / 2 - [$core xMin]) / double($site_width))}]
      set xlo [expr {[$core xMin] + $column * $site_width}]
      set cx [expr {$xlo + $width / 2}]
      set cy [expr {$ylo + $height / 2}]
      if {$cx + $cy < $p_low || $cx + $cy > $p_high || $cx - $cy < $q_low || $cx - $cy > $q_high} {
        continue
      }
      if {[spare_fits $core $keepouts [list $xlo $ylo [expr {$xlo + $width}] [expr {$ylo + $height}]]]} {
        return 1
      }
    }
  }
  return 0
}

# squares whose points no legal place reaches all at once, each of which
# will need a second cluster
proc spare_blocked {squares} {
  upvar reach reach
  set blocked 0
  dict for {key span} $squares {
    lassign $span p_low p_high q_low q_high
    set box [list [expr {$p_high - $reach}] [expr {$p_low + $reach}] [expr {$q_high - $reach}] [expr {$q_low + $reach}]]
    if {![uplevel 1 [list spare_feasible $box]]} {
      incr blocked
    }
  }
  return $blocked
}

# a cluster in the middle of each square's points, or on the legal place
# nearest it that still reaches them all, else on the nearest legal place
proc spare_grid {squares} {
  upvar reach reach
  set sites {}
  dict for {key span} $squares {
    lassign $span p_low p_high q_low q_high
    set p [expr {($p_low + $p_high) / 2}]
    set q [expr {($q_low + $q_high) / 2}]
    set box [list [expr {$p_high - $reach}] [expr {$p_low + $reach}] [expr {$q_high - $reach}] [expr {$q_low + $reach}]]
    set site [uplevel 1 [list spare_site [expr {($p + $q) / 2}] [expr {($p - $q) / 2}] $box]]
    if {![llength $site]} {
      set site [uplevel 1 [list spare_site [expr {($p + $q) / 2}] [expr {($p - $q) / 2}]]]
    }
    if {[llength $site] && $site ni $sites} {
      lappend sites $site
    }
  }
  return $sites
}

# sites added for the points that the grid's sites left out of reach, where
# a site had to leave its square's middle for a legal place, and sites that
# no point needs dropped
proc spare_complete {sites} {
  upvar reach reach points points
  # sites for the points that the grid left out of reach
  while 1 {
    set far {}
    foreach point $points {
      lassign $point x y
      set nearest [expr {2 ** 40}]
      foreach site $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$nearest > $reach} {
        lappend far [list $nearest $x $y]
      }
    }
    if {![llength $far]} {
      break
    }
    # each new site goes where it reaches the most of the points left out
    while {[llength $far]} {
      set best_count 0
      set step [expr {max(1, [llength $far] / 100)}]
      for {set index 0} {$index < [llength $far]} {incr index $step} {
        lassign [lindex $far $index] _ x y
        set site [uplevel 1 [list spare_site $x $y]]
        if {![llength $site] || $site in $sites} {
          continue
        }
        lassign $site sx sy
        set count 0
        foreach item $far {
          lassign $item _ fx fy
          if {abs($fx - $sx) + abs($fy - $sy) <= $reach} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best_site $site
        }
      }
      if {$best_count == 0} {
        lassign [lindex $far 0] _ x y
        utl::error FLW 121 "no spare site reaches the cell at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
      }
      set site $best_site
      lappend sites $site
      lassign $site sx sy
      set far [lmap item $far {
        lassign $item _ x y
        expr {abs($x - $sx) + abs($y - $sy) <= $reach ? [continue] : $item}
      }]
    }
  }

  # sites that no point needs, those covering the fewest points first
  set count [llength $sites]
  set counts {}
  set members {}
  set point_index 0
  foreach point $points {
    lassign $point x y
    set near 0
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sites $index] sx sy
      if {abs($x - $sx) + abs($y - $sy) <= $reach} {
        dict lappend members $index $point_index
        incr near
      }
    }
    lappend counts $near
    incr point_index
  }
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $members $index]} {
      dict set members $index {}
    }
    lappend order [list $index [llength [dict get $members $index]]]
  }
  set kept {}
  foreach item [lsort -integer -index 1 $order] {
    set index [lindex $item 0]
    set needed 0
    foreach point_index [dict get $members $index] {
      if {[lindex $counts $point_index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept [lindex $sites $index]
      continue
    }
    foreach point_index [dict get $members $index] {
      lset counts $point_index [expr {[lindex $counts $point_index] - 1}]
    }
  }
  return $kept
}

# a site is dropped where moving one of its neighbours covers all that
# depended on the two of them; in the coordinates x + y and x - y the
# diamonds are squares, so the places that reach a set of points form a box
proc spare_merge {sites} {
  upvar reach reach points points
  while 1 {
    set count [llength $sites]
    set owners {}
    set load [lrepeat $count 0]
    foreach point $points {
      lassign $point x y
      set near {}
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $sites $index] sx sy
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend near $index
        }
      }
      if {[llength $near] <= 2} {
        dict lappend owners $near $point
        if {[llength $near] == 1} {
          lset load $near [expr {[lindex $load $near] + 1}]
        }
      }
    }
    set order {}
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list $index [lindex $load $index]]
    }
    set merged 0
    foreach item [lsort -integer -index 1 $order] {
      set drop [lindex $item 0]
      lassign [lindex $sites $drop] dx dy
      set neighbours {}
      for {set index 0} {$index < $count} {incr index} {
        if {$index != $drop} {
          lassign [lindex $sites $index] sx sy
          lappend neighbours [list $index [expr {abs($sx - $dx) + abs($sy - $dy)}]]
        }
      }
      foreach neighbour [lrange [lsort -integer -index 1 $neighbours] 0 5] {
        set move [lindex $neighbour 0]
        set need {}
        foreach key [list $drop $move [lsort -integer [list $drop $move]]] {
          if {[dict exists $owners $key]} {
            lappend need {*}[dict get $owners $key]
          }
        }
        set ps [lmap point $need {expr {[lindex $point 0] + [lindex $point 1]}}]
        set qs [lmap point $need {expr {[lindex $point 0] - [lindex $point 1]}}]
        if {![llength $need]} {
          continue
        }
        set p_low [expr {[tcl::mathfunc::max {*}$ps] - $reach}]
        set p_high [expr {[tcl::mathfunc::min {*}$ps] + $reach}]
        set q_low [expr {[tcl::mathfunc::max {*}$qs] - $reach}]
        set q_high [expr {[tcl::mathfunc::min {*}$qs] + $reach}]
        if {$p_low > $p_high || $q_low > $q_high} {
          continue
        }
        set p [expr {($p_low + $p_high) / 2}]
        set q [expr {($q_low + $q_high) / 2}]
        set site [uplevel 1 [list spare_site [expr {($p + $q) / 2}] [expr {($p - $q) / 2}]]]
        if {![llength $site]} {
          continue
        }
        lassign $site sx sy
        set fits 1
        foreach point $need {
          lassign $point x y
          if {abs($x - $sx) + abs($y - $sy) > $reach} {
            set fits 0
            break
          }
        }
        if {$fits} {
          lset sites $move $site
          set sites [lreplace $sites $drop $drop]
          set merged 1
          break
        }
      }
      if {$merged} {
        break
      }
    }
    if {!$merged} {
      return $sites
    }
  }
}

# grid radius
# the grid keeps up to 20 um of the bound in hand for legalization and for
# the repair buffers that join the logic after this step, less where the
# area bound would otherwise be passed
foreach margin {20 15 10 5} {
  set reach [expr {round(($spare_reach - $margin) * $dbu)}]
  set phases {}
  for {set i 0} {$i < 12} {incr i} {
    for {set j 0} {$j < 12} {incr j} {
      set p_phase [expr {$i * 2 * $reach / 12}]
      set q_phase [expr {$j * 2 * $reach / 12}]
      set squares [spare_squares $p_phase $q_phase]
      lappend phases [list [expr {[dict size $squares] + [spare_blocked $squares]}] $p_phase $q_phase]
    }
  }
  set best {}
  foreach phase [lrange [lsort -integer -index 0 $phases] 0 3] {
    lassign $phase _ p_phase q_phase
    set sites [spare_merge [spare_complete [spare_grid [spare_squares $p_phase $q_phase]]]]
    if {![llength $best] || [llength $sites] < [llength $best]} {
      set best $sites
    }
  }
  set area [expr {[llength $best] * $cluster_area}]
  if {$area <= $area_limit} {
    break
  }
  utl::warn FLW 125 [format "%d spare clusters at %d um in hand take %.0f um2, more than %.0f um2" \
    [llength $best] $margin $area $area_limit]
}
if {$area > $area_limit} {
  utl::error FLW 122 [format "%d spare clusters take %.0f um2, more than %.0f um2" [llength $best] $area $area_limit]
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $best]]

# cells of a cluster along a row from its left end
proc spare_row {block name row_cells x y orient} {
  set made {}
  dict for {master count} $row_cells {
    set short [string range $master 7 end]
    for {set k 0} {$k < $count} {incr k} {
      set index 0
      while {[$block findInst ${name}_${short}_$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${short}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend made $inst
    }
  }
  return $made
}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set index 0
set clocked {}
foreach site $sites {
  lassign $site cx cy
  set name [format spare_%02d $index]
  set xlo [expr {$cx - $cluster_width / 2}]
  set ylo [expr {$cy - $cluster_height / 2}]
  set cells [spare_row $block $name $lower_row $xlo $ylo [dict get $row_orients $ylo]]
  set yhi [expr {$ylo + $row_height}]
  lappend cells {*}[spare_row $block $name $upper_row $xlo $yhi [dict get $row_orients $yhi]]

  # ties and their nets
  set lows {}
  set highs {}
  foreach inst $cells {
    switch [[$inst getMaster] getName] {
      sg13g2_tielo {
        set net [odb::dbNet_create $block ${name}_low_[llength $lows]]
        [$inst findITerm L_LO] connect $net
        lappend lows $net
      }
      sg13g2_tiehi {
        set net [odb::dbNet_create $block ${name}_high_[llength $highs]]
        [$inst findITerm L_HI] connect $net
        lappend highs $net
      }
    }
  }

  # the flops take the clock and scan enable of the nearest functional
  # flop of the allowed clocks, since the port nets now feed only the port
  # buffers; the tree
  # builder stops on a dont_touch register, so they stay free of it until
  # the tree is built (spare_flops.tcl holds them from then on)
  set nearest {}
  foreach flop $flops {
    lassign $flop x y clock enable
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $clock $enable]
    }
  }
  lassign $nearest _ clock enable
  dict incr clocked [$clock getName]

  set low_loads 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    if {$master eq $flop_master} {
      set q [odb::dbNet_create $block [$inst getName]_q]
      [$inst findITerm Q] connect $q
      [$inst findITerm SCD] connect $q
      [$inst findITerm SCE] connect $enable
      [$inst findITerm CLK] connect $clock
      [$inst findITerm RESET_B] connect [lindex $highs 0]
      [$inst findITerm D] connect [lindex $lows [expr {$low_loads / $max_fanout}]]
      incr low_loads
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $lows [expr {$low_loads / $max_fanout}]]
        incr low_loads
      }
    }
  }

  # ties, their nets and the logic under dont_touch once connected
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $flop_master} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $lows $highs] {
    $net setDoNotTouch 1
  }
  incr index
}

utl::info FLW 123 [format "spares: %d clusters of %d cells (%.1f um2 each, %.0f um2), grid radius %.0f um, %d low and %d high ties each" \
  [llength $sites] [llength $cells] $cluster_area $area [expr {$reach / double($dbu)}] $low_ties $high_ties]
utl::info FLW 124 "spare flop clocks: [join [lmap {net count} $clocked {format "%s %d" $net [expr {$count * $flop_count}]}] {, }]"
