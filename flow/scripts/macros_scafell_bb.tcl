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
set band_places {
  0 {40 35 R0}
  1 {40 945 MX}
  2 {2880 35 MY}
  3 {2880 945 R180}
}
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
set column_left 1440
set column_right 2840
set memories [macros_of $block RM_IHPSG13_1P_512x64*]
if {[llength $memories] != 3} {
  utl::error FLW 32 "expected three 512x64 memories, found [llength $memories]"
}
foreach inst $memories {
  set name [$inst getName]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$column_left + ($column_right - $column_left - $width) / 2.0}]
  if {[regexp {ctx} $name]} {
    place_macro -macro_name $name -location [list $x 1040] -orientation R0
  } elseif {[regexp {dump_lo} $name]} {
    place_macro -macro_name $name -location [list $x 620] -orientation MX
  } elseif {[regexp {dump_hi} $name]} {
    place_macro -macro_name $name -location [list $x 300] -orientation MX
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
