# the partition views carry no antenna values, so a diode is placed beside
# every top-level gate that a partition output drives before routing
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set placed 0
foreach band [$block getInsts] {
  if {[[$band getMaster] getName] ne "bb_band"} {
    continue
  }
  foreach output [$band getITerms] {
    set net [$output getNet]
    if {$net eq "NULL" || ![$output isOutputSignal]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set target [$iterm getInst]
      if {$iterm eq $output || [[$target getMaster] isBlock]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode "band_antenna_$placed"]
      lassign [$target getLocation] x y
      $cell setOrient [$target getOrient]
      $cell setLocation [expr {$x + [[$target getMaster] getWidth]}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr placed
    }
  }
}
utl::info FLW 61 "$placed partition output antenna diodes"

detailed_placement
global_connect
