# the abstract that the top reads has no antenna values on its pins, so a
# diode is placed beside the first gate behind each input and beside the
# driver of each output before routing
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc distance {inst box} {
  lassign [$inst getLocation] x y
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set target NULL
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$target eq "NULL" || [distance $inst $pin] < [distance $target $pin]} {
        set target $inst
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set target [$driver getInst]
    }
  }
  if {$target eq "NULL"} {
    continue
  }

  set cell [odb::dbInst_create $block $diode "edge_antenna_$placed"]
  lassign [$target getLocation] x y
  $cell setOrient [$target getOrient]
  $cell setLocation [expr {$x + [[$target getMaster] getWidth]}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr placed
}
utl::info FLW 60 "$placed edge antenna diodes"

detailed_placement
global_connect
