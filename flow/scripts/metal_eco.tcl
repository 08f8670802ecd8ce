read_db $::env(METAL_START)
set block [ord::get_db_block]
set out $::env(METAL_OUT)

# connections of the change: instance, pin, old net, new net
set connections {}
set handle [open $::env(METAL_CONNECTIONS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lappend connections $line
  }
}
close $handle

# objects that keep their dont_touch through the change, for the database read back from DEF
set kept [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept "net [$net getName]"
  }
}
close $kept

# the database refuses to connect or disconnect a dont_touch cell or net, so
# exactly the ones rewired lose it here and get it back below
set lifted {}
foreach connection $connections {
  lassign $connection inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 801 "no pin $inst_name/$pin"
  }
  if {[$inst isDoNotTouch] && "cell $inst_name" ni $lifted} {
    lappend lifted "cell $inst_name"
    $inst setDoNotTouch 0
  }
  foreach name [list $old_name $new_name] {
    set net [$block findNet $name]
    if {$name ne "-" && $net ne "NULL" && [$net isDoNotTouch] && "net $name" ni $lifted} {
      lappend lifted "net $name"
      $net setDoNotTouch 0
    }
  }
}

# rewiring
set made 0
foreach connection $connections {
  lassign $connection inst_name pin old_name new_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
  if {$current_name ne $old_name && [string map {\\ {}} $current_name] ne $old_name} {
    utl::error FLW 802 "$inst_name/$pin is on $current_name, not $old_name"
  }
  set net [$block findNet $new_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new_name]
    $net setSigType SIGNAL
    incr made
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach item $lifted {
  lassign $item kind name
  if {$kind eq "cell"} {
    [$block findInst $name] setDoNotTouch 1
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}
set report [open $out/dont_touch_lifted.txt w]
puts $report [join $lifted \n]
close $report
puts "rewired [llength $connections] pins, $made new nets, dont_touch lifted and set again on [llength $lifted] cells and nets"

# A touched net with wires only up to the change's top layer loses them all
# and is routed anew, which also clears the branch to a pin it lost. One with
# wires above keeps them and the router adds only the branches to its new
# pins, so it must not lose a pin.
set top_level [[[ord::get_db_tech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set cleared 0
set kept {}
set handle [open $::env(METAL_NETS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] < 2} {
    continue
  }
  lassign $line kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 803 "no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set high 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $top_level} {
      set high 1
      break
    }
  }
  if {!$high} {
    odb::dbWire_destroy $wire
    incr cleared
  } elseif {$kind in {loses both}} {
    utl::error FLW 804 "$name loses a pin and has wires above $::env(METAL_TOP_LAYER)"
  } else {
    lappend kept $name
  }
}
close $handle
puts "wires cleared on $cleared nets, kept on [llength $kept] with wires above $::env(METAL_TOP_LAYER): [join $kept]"

write_db $out/rewired.odb
write_def $out/rewired.def
