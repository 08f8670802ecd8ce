# rewires spare cluster 22 for a routing test of the metal-only stage:
# nand2 (status_done[2], enable_done[2]) -> inv_2 -> mux2 A0 of cluster 21
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SOURCE_DEF)
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "rewire: no net $name"
  }
  return $net
}

# dont_touch is lifted on the rewired cells and nets, and set again below
set cells {spare_22_nand2_1_0 spare_22_inv_2_0 spare_21_mux2_1_0}
set ties {spare_22_low_0 spare_21_low_2}
foreach name $cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $ties {
  [find_net $name] setDoNotTouch 0
}

set first [odb::dbNet_create $block metal_test_nand]
set second [odb::dbNet_create $block metal_test_inv]
set moves [list \
  spare_22_nand2_1_0 A [find_net {u_regs.status_done\[2\]}] \
  spare_22_nand2_1_0 B [find_net {u_regs.enable_done\[2\]}] \
  spare_22_nand2_1_0 Y $first \
  spare_22_inv_2_0 A $first \
  spare_22_inv_2_0 Y $second \
  spare_21_mux2_1_0 A0 $second]
foreach {cell pin net} $moves {
  set iterm [[$block findInst $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach name $cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $ties {
  [find_net $name] setDoNotTouch 1
}

# nets on Metal1 to Metal4 alone lose their wires; status_done[2] keeps its
# own, Metal5 included
set listed {metal_test_nand metal_test_inv spare_22_low_0 spare_21_low_2
  {u_regs.enable_done\[2\]} {u_regs.status_done\[2\]}}
foreach name [lrange $listed 0 end-1] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(METAL_NETS) w]
puts $file [join $listed \n]
close $file
write_def $::env(METAL_DEF)
