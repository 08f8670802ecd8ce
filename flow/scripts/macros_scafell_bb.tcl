set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# partitions, by the copy number at the end of the instance name
# their ports face the column in every orientation
set edge 40
set channel 40
set column_width 1400
set band_master [[ord::get_db] findMaster bb_band]
set band_width [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set column_left [expr {$edge + $band_width + $channel}]
set column_right [expr {$column_left + $column_width}]
set east_x [expr {$column_right + $channel}]
set north_y [expr {$edge + $band_height + $channel}]
set middle_y [expr {$north_y - $channel / 2.0}]
set band_places [list \
  0 [list $edge $edge R0] \
  1 [list $edge $north_y MX] \
  2 [list $east_x $edge MY] \
  3 [list $east_x $north_y R180]]
set bands [macros_of $block bb_band]
if {[llength $bands] != 4} {
  utl::error FLW 30 "expected four partitions, found [llength $bands]"
}
foreach inst $bands {
  if {![regexp {(\d+)$} [$inst getName] -> copy] || ![dict exists $band_places $copy]} {
    utl::error FLW 31 "no place for partition [$inst getName]"
  }
  lassign [dict get $band_places $copy] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# context table above the sequencer with pins down, dump pair below it with pins up
# the dump pair stands 129 um apart, so that 89 um of rows outside both halos
# hold the drivers of the lower memory's pins; with 9 um of rows its read data
# wires ran sideways out of the gap and broke the 60 fF output load limit
# memories by their height above or below the middle channel
set memories [macros_of $block RM_IHPSG13_1P_512x64*]
if {[llength $memories] != 3} {
  utl::error FLW 32 "expected three 512x64 memories, found [llength $memories]"
}
foreach inst $memories {
  set name [$inst getName]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$column_left + ($column_right - $column_left - $width) / 2.0}]
  if {[regexp {ctx} $name]} {
    place_macro -macro_name $name -location [list $x [expr {$middle_y + 115}]] -orientation R0
  } elseif {[regexp {dump_lo} $name]} {
    place_macro -macro_name $name -location [list $x [expr {$middle_y - 305}]] -orientation MX
  } elseif {[regexp {dump_hi} $name]} {
    place_macro -macro_name $name -location [list $x [expr {$middle_y - 625}]] -orientation MX
  } else {
    utl::error FLW 33 "no place for memory $name"
  }
}

# halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_dbu_x [expr {round($halo_x * $dbu)}]
set halo_dbu_y [expr {round($halo_y * $dbu)}]
foreach inst [concat $bands $memories] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu_x $halo_dbu_y $halo_dbu_x $halo_dbu_y
}

# no cells in the channels beside and between the partitions
set die [$block getDieArea]
set column_low [expr {round(($column_left - $halo_x) * $dbu)}]
set column_high [expr {round(($column_right + $halo_x) * $dbu)}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] $column_low [$die yMax]
odb::dbBlockage_create $block $column_high [$die yMin] [$die xMax] [$die yMax]
