source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set ::block $block
set eco_started [clock seconds]
set report_file [open $::env(REPORTS_DIR)/eco.txt w]
proc eco_report {text} {
  puts $::report_file $text
  flush $::report_file
  utl::info FLW 90 "eco: $text"
}

# the patch as a Tcl dict
set file [open $::env(ECO_PATCH)]
set patch [read $file]
close $file

# start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# the database keeps brackets inside a name escaped, as the netlist's
# escaped identifiers have them; a bare bracket reads as a bus index
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets whose wires must go
set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
set ::added_loads [dict create]
proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {[$iterm isInputSignal]} {
    dict lappend ::added_loads [$net getName] $iterm
  }
}

# gates already without loads stay as they are; only those that the patch
# leaves without loads are swept
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        incr used
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}
set dead_before [dead_cells]

# setup slack of each old driver at the slow corner, on the extraction of
# release 1.1's layout that its hand-off carries
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)
set start_slack [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      dict set start_slack [$net getName] $slack
    }
  }
}
utl::info FLW 92 "eco: start slack of [dict size $start_slack] driven nets read"

# fill goes, so that the new cells find room, and comes back at the end;
# remove_fillers would take the decap cells of the release with it
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    dict unset start_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 93 "eco: $fill_removed fill cells removed"

# every start cell stays where it is until the database is written; the
# decap cells among them had moved by a site or two when the repair's
# legalization found them unlocked
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked [$inst getName]
  }
}
global_route -start_incremental

# new nets, and a tie cell for each constant pin
foreach name [dict get $patch nets] {
  odb::dbNet_create $block [db_name $name]
}
set ::ties {}
proc patch_net {ref} {
  if {[dict exists $ref new]} {
    set net [find_net [dict get $ref new]]
  } elseif {[dict exists $ref old]} {
    set net [find_net [dict get $ref old]]
  } elseif {[dict exists $ref const]} {
    set value [dict get $ref const]
    set name eco_tie_[llength $::ties]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::ties $tie
    return $net
  } else {
    error "eco: unknown net reference $ref"
  }
  if {$net eq "NULL"} {
    error "eco: no net for $ref"
  }
  return $net
}

# new cells; registers take the scan twin that the layout swapped in
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_cells {}
set new_registers {}
set clock_like [dict create]
foreach entry [dict get $patch clock] {
  dict set clock_like [db_name [dict get $entry register]] [dict get $entry clock_like]
}
foreach spec [dict get $patch instances] {
  set master [dict get $spec master]
  set register [expr {[dict get $spec kind] eq "register"}]
  if {$register} {
    if {![dict exists $scan_twins $master]} {
      error "eco: register master $master has no scan twin"
    }
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name [dict get $spec name]]]
  if {$inst eq "NULL"} {
    error "eco: cannot create [dict get $spec name]"
  }
  dict for {pin ref} [dict get $spec pins] {
    if {[dict exists $ref clock]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    connect $iterm [patch_net $ref]
  }
  lappend new_cells $inst
  if {$register} {
    lappend new_registers $inst
  }
}

# endpoints move to their new logic; an output port keeps its output buffer
# and any hold buffers behind it, so the first of them takes the new net
set rewired 0
foreach entry [dict get $patch rewire] {
  set net [patch_net [dict get $entry net]]
  if {[dict exists $entry port]} {
    set port_net [[$block findBTerm [dict get $entry port]] getNet]
    set pin NULL
    set walk $port_net
    while {1} {
      set driver [driver_of $walk]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![is_buffer $inst] || [llength [signal_loads $walk]] + [llength [$walk getBTerms]] != 1} {
        break
      }
      set pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set walk [$pin getNet]
    }
    if {$pin eq "NULL"} {
      error "eco: output [dict get $entry port] has no buffer to take its new logic"
    }
  } else {
    set inst [find_inst [dict get $entry inst]]
    if {$inst eq "NULL"} {
      error "eco: no endpoint [dict get $entry inst]"
    }
    set pin [$inst findITerm [dict get $entry pin]]
  }
  connect $pin $net
  incr rewired
}

# registers that the patch removes, then every gate left without loads
set removed {}
foreach name [dict get $patch removed_registers] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
while {1} {
  set sweep {}
  foreach name [dead_cells] {
    if {$name ni $dead_before} {
      lappend sweep $name
    }
  }
  if {![llength $sweep]} {
    break
  }
  foreach name $sweep {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed $name
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
eco_report "patch: [llength $new_cells] cells and [llength $::ties] ties added, [llength $new_registers] of them registers,\
$rewired endpoints moved, [llength $removed] cells removed"
foreach name $removed {
  puts $report_file "removed $name [lindex [dict get $start_cells $name] 0]"
}

# first spots: each new cell goes to the middle of the cells on its nets,
# with nets of many pins left out, since they are trees
proc near_pins {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend points $other_inst
      }
    }
  }
  return $points
}
set placed [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
  foreach other [near_pins $inst] {
    if {[dict exists $start_cells [$other getName]]} {
      lassign [inst_centre $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
if {$count == 0} {
  error "eco: the new cells touch no start cell"
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst [concat $new_cells $::ties] {
  dict set placed [$inst getName] $middle
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst [concat $new_cells $::ties] {
    set xs {}
    set ys {}
    foreach other [near_pins $inst] {
      set name [$other getName]
      if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] x y
      } else {
        lassign [inst_centre $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set placed [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
foreach inst [concat $new_cells $::ties] {
  place_at $inst [dict get $placed [$inst getName]]
}

# a net of a buffered tree (reset, scan enable, select lines) is joined at
# the buffer of that tree nearest to the new cell that drives fewer than 8
# loads, the library's fanout limit
proc tree_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [signal_loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc nearest_net {nets point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} {
        continue
      }
      set distance 1e12
    } else {
      lassign [inst_centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set joined 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set tree [tree_nets $net]
    if {[llength $tree] > 1} {
      set room {}
      foreach candidate $tree {
        set loads [llength [signal_loads $candidate]]
        if {$candidate eq $net} {
          incr loads -1
        }
        if {$loads < 8} {
          lappend room $candidate
        }
      }
      set nearest [nearest_net [expr {[llength $room] ? $room : $tree}] [inst_centre $inst]]
      if {$nearest ne $net} {
        connect $iterm $nearest
        incr joined
      }
    }
  }
}
eco_report "placement: new cells start at the middle of their nets' cells, $joined inputs joined at the nearest buffer of their tree"

# clock: the new registers get leaf drivers of their own, of the leaves'
# size, at most 8 registers each, hung on a net of the tree one level up
# that drives fewer than 8 sinks; no existing leaf takes a register
set leaf_groups [dict create]
foreach inst $new_registers {
  set name [$inst getName]
  if {![dict exists $clock_like $name]} {
    error "eco: register $name has no clock"
  }
  set like [find_inst [dict get $clock_like $name]]
  set leaf_net [[$like findITerm CLK] getNet]
  set leaf [[driver_of $leaf_net] getInst]
  set parent [input_net $leaf]
  set key [[$leaf getMaster] getName]/[[[driver_of $parent] getInst] getName]
  dict lappend leaf_groups $key [list $inst $leaf $parent]
}
proc level_nets {parent} {
  set level_driver [[driver_of $parent] getInst]
  set grand [input_net $level_driver]
  set nets {}
  foreach iterm [signal_loads $grand] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return $nets
}
set new_leaves {}
set ::clock_sinks [dict create]
dict for {key members} $leaf_groups {
  set registers [lmap member $members {lindex $member 0}]
  lassign [lindex $members 0] - leaf parent
  set master [$leaf getMaster]

  # registers in groups of at most 8, in order along the row
  set sorted [lsort -command {apply {{a b} {
    lassign [inst_centre $a] ax ay
    lassign [inst_centre $b] bx by
    expr {$ay == $by ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : 1)}
  }}} $registers]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set xs [lmap inst $group {lindex [inst_centre $inst] 0}]
    set ys [lmap inst $group {lindex [inst_centre $inst] 1}]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    # each register moves half way to its group's middle,
    # since registers spread over 170 um made their leaf nets 20 to 30 ps
    # slower than the tree's own leaves, whose sinks lie within about 40 um
    lassign $point px py
    foreach inst $group {
      lassign [inst_centre $inst] x y
      place_at $inst [list [expr {$x + 0.5 * ($px - $x)}] [expr {$y + 0.5 * ($py - $y)}]]
    }

    # parent nets of the same level with room for one more leaf
    set candidates {}
    foreach net [level_nets $parent] {
      if {[llength [signal_loads $net]] < 8} {
        lappend candidates $net
      }
    }
    set hang [nearest_net $candidates $point]
    if {$hang eq "NULL"} {
      error "eco: no net of the tree above [$leaf getName] has room for a leaf"
    }
    set name eco_clock_leaf_[llength $new_leaves]
    set new_leaf [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    foreach iterm [$new_leaf getITerms] {
      if {[$iterm isInputSignal]} {
        connect $iterm $hang
      } elseif {[$iterm isOutputSignal]} {
        connect $iterm $leaf_net
      }
    }
    foreach inst $group {
      connect [$inst findITerm CLK] $leaf_net
    }
    place_at $new_leaf $point
    lappend new_leaves $new_leaf
    eco_report "clock: $name ([$master getName]) on [$hang getName] ([llength [signal_loads $hang]] sinks now) drives [llength $group] registers"
  }
}

# scan: each new register goes into the chain of its clock just ahead of
# the nearest chain register of the same clock, which keeps any hold buffers
# on the path into that register ahead of the new one
set scan_en [[$block findBTerm scan_en] getNet]
set chain_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst findITerm SCD] ne "NULL"
      && [[$inst findITerm SCD] getNet] ne "NULL"} {
    lappend chain_registers $inst
  }
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 24} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$cell getName]
    }
    set net [input_net $cell]
  }
  return [$net getName]
}
set roots [dict create]
foreach inst $chain_registers {
  dict lappend roots [clock_root $inst] $inst
}
set stitched 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set root [clock_root $inst]
  if {![dict exists $roots $root]} {
    error "eco: no chain register on the clock of [$inst getName] ($root)"
  }
  lassign [inst_centre $inst] x y
  set best NULL
  set best_distance 0
  foreach other [dict get $roots $root] {
    lassign [inst_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set scan_source [[$best findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block [$inst getName]_scan_q]
    connect [$inst findITerm Q] $q_net
  }
  connect [$inst findITerm SCD] $scan_source
  connect [$best findITerm SCD] $q_net
  connect [$inst findITerm SCE] [[$best findITerm SCE] getNet]
  puts $report_file "scan [$inst getName] ahead of [$best getName]"
  dict lappend roots $root $inst
  incr stitched
}
eco_report "scan: $stitched registers stitched"

# an old net that the patch takes past the library's fanout limit of 8
# keeps its own loads, and the new ones move to a clone of its driver with
# the same inputs; a repair buffer on such a net had put some of the old
# loads behind it, 0.26 ns on the top's worst path
set clones 0
foreach name [lsort [dict keys $::added_loads]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $start_nets $name] || [llength [signal_loads $net]] <= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie)} [$master getName]]} {
    continue
  }
  set outputs [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set inputs [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || [lsearch -exact [lmap iterm $inputs {expr {[$iterm getNet] eq "NULL" || [llength [signal_loads [$iterm getNet]]] >= 8}}] 1] >= 0} {
    continue
  }
  set moved {}
  foreach iterm [dict get $::added_loads $name] {
    if {[$iterm getNet] eq $net} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    continue
  }
  set clone [odb::dbInst_create $block $master eco_clone_$clones]
  set clone_net [odb::dbNet_create $block eco_clone_${clones}_net]
  foreach iterm $inputs {
    connect [$clone findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
  }
  connect [$clone findITerm [[[lindex $outputs 0] getMTerm] getName]] $clone_net
  set xs {}
  set ys {}
  foreach iterm $moved {
    connect $iterm $clone_net
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [inst_centre $source] sx sy
  place_at $clone [list [expr {($sx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}] \
    [expr {($sy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]]
  lappend new_cells $clone
  incr clones
}
eco_report "fanout: $clones drivers cloned for new loads past 8"

# an old driver whose new loads lie more than 30 um away, on a path within
# 1.5 ns of the clock, or more than 100 um away, sees them through one
# buffer beside it, so that the old paths through it see a pin instead of
# the new wire
set isolated 0
foreach name [lsort [dict keys $::added_loads]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $start_nets $name] || [$net getSigType] ne "SIGNAL"
      || [llength [signal_loads $net]] >= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {![dict exists $start_cells [$source getName]]} {
    continue
  }
  set critical [expr {[dict exists $start_slack $name] && [dict get $start_slack $name] <= 1.5}]
  lassign [inst_centre $source] sx sy
  set far {}
  set farthest 0
  foreach iterm [dict get $::added_loads $name] {
    if {[$iterm getNet] eq $net} {
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance > 30000} {
        lappend far $iterm
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  if {![llength $far] || (!$critical && $farthest <= 100000)} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_isolation_$isolated]
  set buffer_net [odb::dbNet_create $block eco_isolation_${isolated}_net]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $buffer_net
  foreach iterm $far {
    connect $iterm $buffer_net
  }
  place_at $buffer [list $sx $sy]
  lappend new_cells $buffer
  incr isolated
}
eco_report "fanout: $isolated old drivers see their far new loads through a buffer"

# chain order of the top's chains after stitching, from each scan input
# through its buffers and inverters to the next register's scan input
set chain_file [open $::env(REPORTS_DIR)/eco_chains.txt w]
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
  set bterm [$block findBTerm $port]
  set order {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        dict set seen [$inst getName] 1
        lappend order [$inst getName]
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  if {![llength $order]} {
    continue
  }
  puts $chain_file "chain [$bterm getName] [llength $order]"
  foreach name $order {
    puts $chain_file "  $name"
  }
}
close $chain_file

# power pins, then legal sites for the new cells alone
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}

# routing of the touched nets
proc eco_route_touched {drc_report} {
  dict for {name -} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  utl::info FLW 91 "eco: [dict size $::touched] nets routed again"
  set ::touched [dict create]
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
}
set ::rerouted [dict create]
eco_route_touched $::env(REPORTS_DIR)/eco_route_drc.rpt
eco_report "routing: [dict size $::rerouted] nets routed"

# sign-off's extraction of the routed layout, scaled for each corner
set ::extract_script [file join [file dirname [info script]] extract.tcl]
set spef $::env(RESULTS_DIR)/eco_repair.spef
proc extract_corners {spef} {
  set def [file rootname $spef].def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    openroad -no_splash -no_init -threads 4 -exit $::extract_script > [file rootname $spef].log 2>@1
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no *C_UNIT 1 PF in $spef"
    }
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# repair of slew, load and hold only; start cells keep their size and
# place, and the clk_core tap chain stays as it is
proc repair_round {round} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_design -slew_margin 7 -cap_margin 7
  repair_timing -hold -hold_margin 0.03 -skip_size_down
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }

  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement -max_displacement {400 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    if {[dict exists $::start_cells [$inst getName]]} {
      error "eco: repair changed start cell [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  eco_report "repair round $round: [llength $changed] cells added"
  return [llength $changed]
}

# the constraints of the release's route repair: the tester's edges as
# sign-off picks them at each corner, taken from the extracted clock trees
proc tester_constraints {spef} {
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  set tester_inputs [get_ports {scan_en scan_in* adc_data* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_input_delay {*}[at_mean_arrival test_clk] -min -0.2 -add_delay $tester_inputs
  set_output_delay {*}[at_mean_arrival test_clk] -min -0.2 -add_delay [all_outputs]
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

set ::start_cells $start_cells
extract_corners $spef
tester_constraints $spef

proc lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# leaf delay: each new leaf driver takes the size of its family whose
# registers' mean clock arrival at the slow corner comes closest to that of
# the registers on the other leaves of its tree net, so that the new
# registers fall inside the window of the old ones
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    error "eco: no $clock arrival at [get_full_name $pin]"
  }
  return $late
}
proc leaf_sinks {leaf} {
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [signal_loads [$iterm getNet]] {
        lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set clock_names {core clk_core hclk hclk smp clk_smp}
set leaf_changed 0
foreach leaf $new_leaves {
  set parent [input_net $leaf]
  set sink [[lindex [signal_loads [[lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]] 0] getInst]
  if {![regexp {u_mux_(\w+)\.} [clock_root $sink] -> domain]} {
    error "eco: no clock source above [$leaf getName]"
  }
  set clock [dict get $clock_names $domain]
  set sibling_pins {}
  foreach iterm [signal_loads $parent] {
    set other [$iterm getInst]
    if {$other ne $leaf && [lsearch $new_leaves $other] < 0} {
      lappend sibling_pins {*}[leaf_sinks $other]
    }
  }
  set target [mean_arrival $sibling_pins $clock]
  set family [regsub {_\d+$} [[$leaf getMaster] getName] ""]
  set start_master [$leaf getMaster]
  set best {}
  foreach size {2 4 8} {
    set master [$db findMaster ${family}_$size]
    if {$master eq "NULL"} {
      continue
    }
    $leaf swapMaster $master
    set offset [expr {[mean_arrival [leaf_sinks $leaf] $clock] - $target}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $master]
    }
  }
  $leaf swapMaster [lindex $best 1]
  if {[lindex $best 1] ne $start_master} {
    incr leaf_changed
    foreach iterm [$leaf getITerms] {
      touch [$iterm getNet]
    }
  }
  eco_report "clock: [$leaf getName] [[lindex $best 1] getName], its registers [format %+.0f [expr {[lindex $best 0] * 1000}]] ps\
against the mean of the other registers on [$parent getName] ([format %.3f $target] ns)"
}
if {$leaf_changed} {
  global_route -start_incremental
  set locked [lock_start]
  detailed_placement -max_displacement {400 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_route_touched $::env(REPORTS_DIR)/eco_leaf_drc.rpt
  extract_corners $spef
  tester_constraints $spef
}
for {set round 1} {$round <= 3} {incr round} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  eco_report "extracted, round $round: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
$slew slew, $cap load and $fanout fanout faults"
  if {$slew == 0 && $cap == 0 && $fanout == 0 && $hold >= 0.0} {
    break
  }
  global_route -start_incremental
  if {[repair_round $round] == 0} {
    global_route -end_incremental
    break
  }
  eco_route_touched $::env(REPORTS_DIR)/eco_repair_${round}_drc.rpt
  extract_corners $spef
}

# antennas on the rerouted nets; diodes find their own sites beside the
# pins while the start cells stay locked
for {set round 1} {$round <= 3} {incr round} {
  set faults [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log]
  eco_report "antennas, round $round: $faults nets"
  if {$faults == 0} {
    break
  }
  set locked [lock_start]
  repair_antennas
  global_connect
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_${round}_drc.rpt -or_seed 1 -verbose 1
}

# fill, and the database for the final report and the stream
foreach name $start_locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# figures of the stage
set added [dict create]
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    dict incr added $master
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne $master} {
    incr resized
  }
  if {$start_location ne [$inst getLocation]} {
    incr moved
  }
}
set added_file [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $added_file [$inst getName]
  }
}
close $added_file
set count 0
dict for {master number} $added {
  incr count $number
  puts $report_file "added $master $number"
}
eco_report "result: $count cells added, [llength $removed] removed, $resized resized, $moved moved, [dict size $::rerouted] nets routed,\
[expr {[clock seconds] - $eco_started}] s"
close $report_file
