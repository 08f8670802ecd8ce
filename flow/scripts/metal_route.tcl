foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count 4

if {![regexp {^(\w+)-(\w+)$} $::env(METAL_LAYERS) -> bottom top]} {
  error "metal_route: METAL_LAYERS is not of the form LOW-HIGH"
}
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]

# nets to route, one a line, named as in the DEF
set listed [dict create]
set file [open $::env(METAL_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name"
  }
  dict set listed $name 1
}
close $file
if {![dict size $listed]} {
  error "metal_route: no nets in $::env(METAL_NETS)"
}
set cells [llength [$block getInsts]]

# wire shapes as {layer box} pairs, a via as one pair for each of its layers
set ::wire_shape [odb::dbShape]
set ::wire_shape_iterator [odb::dbWireShapeItr]
proc wire_shapes {wire} {
  set shapes {}
  $::wire_shape_iterator begin $wire
  while {[$::wire_shape_iterator next $::wire_shape]} {
    if {[$::wire_shape isVia]} {
      set via [$::wire_shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$::wire_shape xMin] - [$box xMin]}]
      set y [expr {[$::wire_shape yMin] - [$box yMin]}]
      foreach via_box [$via getBoxes] {
        lappend shapes [list [$via_box getTechLayer] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]] $via $x $y]
      }
    } else {
      lappend shapes [list [$::wire_shape getTechLayer] [list [$::wire_shape xMin] [$::wire_shape yMin] [$::wire_shape xMax] [$::wire_shape yMax]]]
    }
  }
  return $shapes
}

# copies a wire into special wires of a net, vias once each
proc hold_shapes {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  set vias [dict create]
  foreach shape $shapes {
    lassign $shape layer box via x y
    if {$via ne ""} {
      if {![dict exists $vias "$via $x $y"]} {
        dict set vias "$via $x $y" 1
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire $layer {*}$box NONE
    }
  }
  lappend ::special_wires $swire
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# held nets
set ::special_wires {}
set held 0
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    hold_shapes $net [wire_shapes $wire]
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
utl::info FLW 120 "metal_route: $held nets held as special wires, [dict size $listed] to route"

# A listed net that keeps wires (those on Metal5 and above) is held like the
# others, because the router routes anew any net with wire above its top
# layer. Its pins off the kept wires move to a stub net whose pin is a tap
# on a kept segment, and the splice merges the stub back into the net. The
# segment is held with a 2 um gap around the tap, so that the stub's pin and
# wire do not short to it here; the splice keeps the whole segment. The tap
# fills the gap but for 0.25 um at each end (Metal2 to Metal4 space 0.21 um),
# so the stub sees nearly the metal that it will join.
set routed {}
set stubs 0
set gap 1000
# taps and gaps on the manufacturing grid
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
dict for {name -} $listed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend routed $net
    continue
  }
  set shapes [wire_shapes $wire]
  odb::dbWire_destroy $wire
  $net setSpecial
  set open_pins {}
  foreach iterm [$net getITerms] {
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer && [touches [lindex $shape 1] $pin]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend open_pins $iterm
    }
  }
  if {![llength $open_pins]} {
    hold_shapes $net $shapes
    utl::info FLW 122 "metal_route: $name reaches every pin with its kept wires"
    continue
  }

  set xs 0
  set ys 0
  foreach iterm $open_pins {
    set box [$iterm getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$xs / [llength $open_pins]}]
  set y [expr {$ys / [llength $open_pins]}]

  # tap on the nearest kept segment within the routing layers, clear of
  # its ends and of every other kept shape
  set best {}
  foreach shape $shapes {
    lassign $shape layer box via
    set level [$layer getRoutingLevel]
    if {$via ne "" || $level < $low || $level > $high} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    set x [expr {round(double($x) / $grid) * $grid}]
    set y [expr {round(double($y) / $grid) * $grid}]
    set margin [expr {$gap + 1500}]
    if {$horizontal} {
      if {$x1 - $x0 < 2 * $margin} {
        continue
      }
      set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
      set py [expr {($y0 + $y1) / 2}]
      set hole [list [expr {$px - $gap}] $y0 [expr {$px + $gap}] $y1]
    } else {
      if {$y1 - $y0 < 2 * $margin} {
        continue
      }
      set px [expr {($x0 + $x1) / 2}]
      set py [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
      set hole [list $x0 [expr {$py - $gap}] $x1 [expr {$py + $gap}]]
    }
    set clear 1
    foreach other $shapes {
      if {$other ne $shape && [lindex $other 0] eq $layer && [touches [lindex $other 1] $hole]} {
        set clear 0
        break
      }
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$clear && (![llength $best] || $distance < [lindex $best 0])} {
      set best [list $distance $shape $horizontal $px $py]
    }
  }
  if {![llength $best]} {
    error "metal_route: $name keeps no segment on $::env(METAL_LAYERS) long enough to tap"
  }
  lassign $best distance tapped horizontal px py
  lassign $tapped layer box
  lassign $box x0 y0 x1 y1
  set kept [lsearch -all -inline -exact -not $shapes $tapped]
  if {$horizontal} {
    lappend kept [list $layer [list $x0 $y0 [expr {$px - $gap}] $y1]] [list $layer [list [expr {$px + $gap}] $y0 $x1 $y1]]
    set tap [list [expr {$px - $gap + 250}] $y0 [expr {$px + $gap - 250}] $y1]
  } else {
    lappend kept [list $layer [list $x0 $y0 $x1 [expr {$py - $gap}]]] [list $layer [list $x0 [expr {$py + $gap}] $x1 $y1]]
    set tap [list $x0 [expr {$py - $gap + 250}] $x1 [expr {$py + $gap - 250}]]
  }
  hold_shapes $net $kept

  set stub [odb::dbNet_create $block ${name}__metal_stub]
  foreach iterm $open_pins {
    $iterm disconnect
    $iterm connect $stub
  }
  set bterm [odb::dbBTerm_create $stub ${name}__metal_tap]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$tap
  $bpin setPlacementStatus FIRM
  lappend routed $stub
  incr stubs
  utl::info FLW 123 "metal_route: $name keeps its wires, [llength $open_pins] pins routed by a stub tapped on [$layer getName] at\
([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
}

# routing
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas \
  -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# checks of the routed nets
set faults {}
if {$violations} {
  lappend faults "$violations routing violations"
}
if {[llength [$block getInsts]] != $cells} {
  lappend faults "[expr {[llength [$block getInsts]] - $cells}] cells added"
}
set antennas 0
foreach net $routed {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend faults "[$net getName] unrouted"
  }
  set count [check_antennas -net [$net getName] -report_file $::env(METAL_REPORTS)/metal_route_antenna.rpt]
  if {$count} {
    file copy -force $::env(METAL_REPORTS)/metal_route_antenna.rpt $::env(METAL_REPORTS)/antenna_[$net getName].rpt
    utl::warn FLW 126 "metal_route: [$net getName] has $count antenna violations"
  }
  incr antennas $count
}
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
utl::info FLW 124 "metal_route: [llength $routed] nets routed, $violations violations, $antennas antenna violations, $stubs stubs"
if {[llength $faults]} {
  error "metal_route: [join $faults {, }]"
}

# only the routed nets matter in this DEF; the held wires stay in the input's
foreach swire $::special_wires {
  odb::dbSWire_destroy $swire
}
write_def $::env(METAL_OUT)
