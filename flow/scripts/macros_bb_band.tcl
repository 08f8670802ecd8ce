set block [ord::get_db_block]

proc macros_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set buffers [macros_of $block RM_IHPSG13_2P_256x32*]
set code_memories [macros_of $block RM_IHPSG13_1P_512x32*]
if {[llength $buffers] != 2 || [llength $code_memories] != 1} {
  utl::error FLW 10 "expected two buffer macros and one code memory, found [llength $buffers] and [llength $code_memories]"
}

foreach inst $buffers {
  if {[regexp {_hi[./]} [$inst getName]]} {
    set buffer_hi $inst
  } else {
    set buffer_lo $inst
  }
}

set edge 10
set channel 40
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
set height_hi [expr {[[$buffer_hi getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set width_lo [expr {[[$buffer_lo getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]

# the SRAM pins sit on the bottom edge, so MX turns them up into the core
place_macro -macro_name [$buffer_lo getName] -location [list $edge $edge] -orientation MX
place_macro -macro_name [$buffer_hi getName] -location [list $edge [expr {$die_top - $edge - $height_hi}]] -orientation R0
place_macro -macro_name [[lindex $code_memories 0] getName] -location [list [expr {$edge + $width_lo + $channel}] $edge] -orientation MX

# halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $buffers $code_memories] {
  $inst setPlacementStatus FIRM
  set halo_dbu_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
  set halo_dbu_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo_dbu_x $halo_dbu_y $halo_dbu_x $halo_dbu_y
}
