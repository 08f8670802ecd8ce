set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pairs in bit order, tiehi first
set outputs {tiehi L_HI tielo L_LO}
set cells {}
set loads {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict for {kind pin} $outputs {
    set inst [$block findInst "u_regs.u_revision.u_${kind}_$bit"]
    if {$inst eq "NULL"} {
      utl::error FLW 103 "revision tie u_regs.u_revision.u_${kind}_$bit is missing"
    }
    lappend cells $inst
    set output [$inst findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 104 "revision bit nets have no loads"
}

# read mux taken as the centroid of the bit nets' loads
set sum_x 0
set sum_y 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / [llength $loads]}]
set target_y [expr {$sum_y / [llength $loads]}]

set span 0
foreach inst $cells {
  incr span [[$inst getMaster] getWidth]
}

# keep-outs: macros with their halos, fixed cells and blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    continue
  }
  if {$inst in $cells} {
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
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# nearest clear run of sites, one candidate per row segment
set best {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_x [$box xMin]
  set row_y [$box yMin]
  if {[$box xMax] - $row_x < $span} {
    continue
  }
  set x [expr {$row_x + (($target_x - $span / 2 - $row_x) / $site_width) * $site_width}]
  set x [expr {min(max($x, $row_x), $row_x + (([$box xMax] - $span - $row_x) / $site_width) * $site_width)}]
  set clear 1
  foreach keepout $keepouts {
    lassign $keepout xlo ylo xhi yhi
    if {$x < $xhi && $x + $span > $xlo && $row_y < $yhi && [$box yMax] > $ylo} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  set cost [expr {abs($x + $span / 2 - $target_x) + abs(($row_y + [$box yMax]) / 2 - $target_y)}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $x $row_y [$row getOrient]]
  }
}
if {$best eq ""} {
  utl::error FLW 105 "no free row for the revision ties"
}

# place and fix, so that legalization keeps the pairs together
lassign $best cost x y orient
foreach inst $cells {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}

set farthest 0
foreach iterm $loads {
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$driver getAvgXY] _ tie_x tie_y
  lassign [$iterm getAvgXY] _ load_x load_y
  set farthest [expr {max($farthest, abs($load_x - $tie_x) + abs($load_y - $tie_y))}]
}
utl::info FLW 106 [format "revision ties: read mux at (%.2f, %.2f) um, pairs from (%.2f, %.2f) um over %.2f um, farthest load %.1f um" \
  [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] \
  [expr {$y / double($dbu)}] [expr {$span / double($dbu)}] [expr {$farthest / double($dbu)}]]
