# hooks are sourced inside a proc, so the names that the procs below share are global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}

# a buffer at x y (um) after the net input; returns its new output net
# the net takes the name and the cell gets a suffix, because a netlist
# that names a cell and a net alike cannot be read back; the nets are
# clock nets, which the estimates price by their routing layers
proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells ${name}_buffer
  lappend ::trunk_nets $name
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# core clock loads: the partitions by corner, the rest at the top
set core_mux [[[$block findInst u_mux_core.u_cell] findITerm X] getNet]
set band_pins {}
set top_loads {}
foreach iterm [$core_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "bb_band"} {
    lappend band_pins $iterm
  } else {
    lappend top_loads $iterm
  }
}
if {[llength $band_pins] != 4} {
  utl::error FLW 70 "clk_core reaches [llength $band_pins] partitions, 4 expected"
}

# the branch point lies midway between the four partition clock pins, and
# each branch runs along the column edge, 21 um from the partition pin, just
# clear of the partition halo
set pin_x {}
set pin_y {}
foreach iterm $band_pins {
  set box [$iterm getBBox]
  lappend pin_x [expr {[$box xMin] / double($dbu)}]
  lappend pin_y [expr {[$box yMin] / double($dbu)}]
}
set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
set buffer_width [expr {[[[ord::get_db] findMaster sg13g2_buf_8] getWidth] / double($dbu)}]
set west_strip [expr {[tcl::mathfunc::min {*}$pin_x] + 21.0}]
set east_strip [expr {[tcl::mathfunc::max {*}$pin_x] - 21.0 - $buffer_width}]

# the clock muxes beside the column's corners, towards their pins
place_at [$block findInst u_mux_core.u_cell] $west_strip 11.34
place_at [$block findInst u_mux_smp.u_cell] $west_strip 64.26
set hclk_pin [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_at [$block findInst u_mux_hclk.u_cell] [expr {[$hclk_pin xMin] / double($dbu)}] [expr {$north - 15.44}]

# the tree builder takes the muxed clocks by these names
[[[$block findInst u_mux_smp.u_cell] findITerm X] getNet] rename clk_smp_mux
[[[$block findInst u_mux_hclk.u_cell] findITerm X] getNet] rename hclk_mux

# trunk from the mux up the west strip to the centre
set ::trunk_cells {}
set ::trunk_nets {}
set net [add_buffer clk_core_trunk_0 sg13g2_buf_8 $west_strip 18.9 $core_mux]
set net [add_buffer clk_core_trunk_1 sg13g2_buf_8 $west_strip [expr {$centre_y / 2.0}] $net]
set centre [add_buffer clk_core_centre sg13g2_buf_16 [expr {$centre_x - 6}] $centre_y $net]

# four matched branches: across to a strip, then along it to the partition pin
set west [add_buffer clk_core_west sg13g2_buf_8 $west_strip $centre_y $centre]
set east [add_buffer clk_core_east sg13g2_buf_8 $east_strip $centre_y $centre]
foreach iterm $band_pins {
  set box [$iterm getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set band [[$iterm getInst] getName]
  if {$x < $centre_x} {
    set strip $west_strip
    set from $west
  } else {
    set strip $east_strip
    set from $east
  }
  set net [add_buffer clk_core_${band}_middle sg13g2_buf_8 $strip [expr {($centre_y + $y) / 2.0}] $from]
  set net [add_buffer clk_core_${band} sg13g2_buf_8 $strip $y $net]
  move_loads [list $iterm] $net
}

# in test mode every tree carries test_clk, and the hclk tree is about
# 1.2 ns shorter than the others, so the test clock reaches u_mux_hclk
# through four buffers spread evenly along the west strip; they bring the
# hclk registers within 0.2 ns of the others and spare some 4,000 hold cells
set hclk_mux [$block findInst u_mux_hclk.u_cell]
set test_input [$hclk_mux findITerm A1]
set net [$test_input getNet]
set stages 4
set spacing [expr {($north - 55.44) / $stages}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {40.0 + $stage * $spacing}]
  set net [add_buffer test_clk_north_$stage sg13g2_buf_2 $west_strip $y $net]
}
move_loads [list $test_input] $net

# the top's own registers and memories hang on a tap at the centre, whose
# tree the tree builder makes; the partitions' sinks lie about 1.5 ns behind
# their clock ports, so once the tree stands a chain of buffers is put in
# ahead of the tap to bring the top's sinks level with the partitions'
set top [add_buffer clk_core_top sg13g2_buf_8 [expr {$centre_x + 6}] $centre_y $centre]
move_loads $top_loads $top
set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets clk_core_top]

# repair must neither size nor remove the hand-built trunk
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets $::trunk_nets]
utl::info FLW 71 "clock trunks: [llength $::trunk_cells] buffers, [llength $top_loads] loads on clk_core_top"
