foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk_core trunk, from the pin through u_mux_core to the four partition ports
set mux_output [[[$block findInst u_mux_core.u_cell] findITerm X] getNet]
set ::trunk_nets [list clk_core [$mux_output getName]]
foreach net [$block getNets] {
  if {[regexp {^clk_core_(trunk_[0-9]+|centre|west|east|u_band[0-3](_middle)?)$} [$net getName]]} {
    lappend ::trunk_nets [$net getName]
  }
}
if {[llength $::trunk_nets] != 15} {
  utl::error FLW 80 "clk_core trunk has [llength $::trunk_nets] nets, 15 expected"
}

# a routed wire is a pixel wide or less at this size, so each highlighted
# net gets a wide copy of its segments on its own net, in memory only
proc widen_net {block name half_width} {
  set net [$block findNet $name]
  set copy [odb::dbSWire_create $net ROUTED]
  set layer [[[ord::get_db] getTech] findLayer Metal4]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne {}} {
          lassign $last x0 y0
          lassign $point x1 y1
          odb::dbSBox_create $copy $layer [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
            [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}] STRIPE
        }
        set last $point
      } \
      $odb::dbWireDecoder_JUNCTION {
        set last [lrange [$decoder getPoint] 0 1]
      } \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last {}
      }
  }
}
foreach name $::trunk_nets {
  widen_net $block $name [expr {6 * $dbu}]
}

# nets of a metal-only change, listed one a line
set ::change_nets {}
if {[info exists ::env(PICTURE_NETS)]} {
  set file [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      widen_net $block $name [expr {3 * $dbu}]
      lappend ::change_nets $name
    }
  }
  close $file
}

# partitions and memories, with their names at their centres
set ::partitions {}
set ::memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "bb_band"} {
    lappend ::partitions [$inst getName]
  } else {
    lappend ::memories [$inst getName]
  }
}

set ::labels {}
foreach name [concat $::partitions $::memories] {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend ::labels [list $x $y [lindex [split $name .] 0] center]
}
# cells that an ECO added, listed one a line, with a label beside them
set ::marked {}
if {[info exists ::env(PICTURE_MARK)]} {
  set file [open $::env(PICTURE_MARK)]
  set ::marked [split [string trim [read $file]] \n]
  close $file
  set xs {}
  set ys {}
  foreach name $::marked {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend ::labels [list [expr {$x + 60}] $y $::env(PICTURE_MARK_LABEL) "bottom left"]
}

# spare clusters and the revision pairs: each cell is a pixel or two at
# this size, so each cluster and the pairs get a square of at least 30 um on
# a net of their own, in memory only
proc mark_boxes {block name boxes} {
  set dbu [$block getDbUnitsPerMicron]
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[[ord::get_db] getTech] findLayer Metal4]
  set half [expr {15 * $dbu}]
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    set cx [expr {($xlo + $xhi) / 2}]
    set cy [expr {($ylo + $yhi) / 2}]
    odb::dbSBox_create $wire $layer [expr {min($xlo, $cx - $half)}] [expr {min($ylo, $cy - $half)}] \
      [expr {max($xhi, $cx + $half)}] [expr {max($yhi, $cy + $half)}] STRIPE
  }
  return $name
}
set clusters {}
set pairs {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {^spare_(\d+)_} [$inst getName]  -> cluster]} {
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] xlo ylo xhi yhi
      set corners [list [expr {min($xlo, [$box xMin])}] [expr {min($ylo, [$box yMin])}] \
        [expr {max($xhi, [$box xMax])}] [expr {max($yhi, [$box yMax])}]]
    }
    dict set clusters $cluster $corners
  } elseif {[string match {u_regs.u_revision.u_tie*} [$inst getName]]} {
    if {[llength $pairs]} {
      lassign $pairs xlo ylo xhi yhi
      set corners [list [expr {min($xlo, [$box xMin])}] [expr {min($ylo, [$box yMin])}] \
        [expr {max($xhi, [$box xMax])}] [expr {max($yhi, [$box yMax])}]]
    }
    set pairs $corners
  }
}
set ::spare_marks {}
if {[dict size $clusters]} {
  set ::spare_marks [mark_boxes $block picture_spares [dict values $clusters]]
  lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 [dict values $clusters]]] 0] x y
  lappend ::labels [list [expr {$x / double($dbu) + 25}] [expr {$y / double($dbu) + 20}] \
    "spare clusters ([dict size $clusters])" "bottom left"]
}
set ::used_marks {}
if {[info exists ::env(PICTURE_USED)]} {
  set file [open $::env(PICTURE_USED)]
  set boxes {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && ![string match "#*" $line]} {
      set box [[$block findInst [lindex $line 0]] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $file
  set ::used_marks [mark_boxes $block picture_used $boxes]
  lassign [lindex [lsort -integer -index 0 $boxes] 0] x y
  lappend ::labels [list [expr {$x / double($dbu) - 20}] [expr {$y / double($dbu) + 20}] \
    "[llength $boxes] used spares and the new nets" "bottom right"]
}
set ::revision_marks {}
if {[llength $pairs]} {
  set ::revision_marks [mark_boxes $block picture_revision [list $pairs]]
  lassign $pairs x y
  set text [expr {[info exists ::env(PICTURE_REVISION_LABEL)] ? $::env(PICTURE_REVISION_LABEL) : "revision pairs"}]
  lappend ::labels [list [expr {$x / double($dbu) + 25}] [expr {$y / double($dbu)}] $text "bottom left"]
}

set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
lappend ::labels [list [expr {[$pin xMin] / double($dbu) + 10}] 60 clk_core "bottom left"]

set ::picture_width $::env(PICTURE_PIXELS)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false

  # supply straps, TopMetal2 over the die and TopMetal1 in the column
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_display_controls "Layers/TopMetal2" color "#8c8c8c"
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopMetal1" color "#505c78"
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # highlight groups: 1 yellow, 3 magenta, 7 blue
  foreach name $::partitions {
    gui::highlight_inst $name 7
  }
  foreach name $::memories {
    gui::highlight_inst $name 3
  }
  foreach name $::trunk_nets {
    gui::highlight_net $name 1
  }
  foreach name $::marked {
    gui::highlight_inst $name 0
  }
  # 0 green, 4 red
  foreach name $::spare_marks {
    gui::highlight_net $name 0
  }
  foreach name $::revision_marks {
    gui::highlight_net $name 4
  }
  # 2 cyan, 6 for the change's nets
  foreach name $::used_marks {
    gui::highlight_net $name 2
  }
  foreach name $::change_nets {
    gui::highlight_net $name 6
  }
  foreach label $::labels {
    lassign $label x y text anchor
    add_label -position [list $x $y] -anchor $anchor -color white -size 14 $text
  }

  save_image -width $::picture_width $::env(PICTURE_OUT)
} false
