foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set design $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / $dbu}]
}

# expected floorplan of each level
set orient_names {R0 N R180 S MY FN MX FS}
switch $design {
  bb_band {
    set max_utilization 60.0
    set max_layer Metal5
    set supply_layer TopMetal1
    set macro_rules {
      {RM_IHPSG13_2P_256x32* {_lo[./]} MX south}
      {RM_IHPSG13_2P_256x32* {_hi[./]} R0 north}
      {RM_IHPSG13_1P_512x32* {} MX south}
    }
    set pin_rules {
      {* east}
    }
  }
  scafell_bb {
    set max_utilization 60.0
    set max_layer TopMetal1
    set supply_layer TopMetal2
    set macro_rules {
      {bb_band {0$} R0 {40 40}}
      {bb_band {1$} MX {40 1102}}
      {bb_band {2$} MY {2904 40}}
      {bb_band {3$} R180 {2904 1102}}
      {RM_IHPSG13_1P_512x64* {ctx} R0 column}
      {RM_IHPSG13_1P_512x64* {dump_lo} MX column}
      {RM_IHPSG13_1P_512x64* {dump_hi} MX column}
    }
    set pin_rules {
      {clk_core south_west}
      {rst_core_n south_west}
      {clk_smp west_south}
      {rst_smp_n west_south}
      {adc_data* west_south}
      {test_clk south}
      {scan_* south}
      {hclk north}
      {hresetn north}
      {h* north}
      {irq north}
    }
  }
  default {
    utl::error FLW 40 "no floorplan rules for $design"
  }
}

# utilization of the free rows
# rows under hard placement blockages do not count
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [$box dx]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set cut [$blockage getBBox]
    set overlap_x [expr {min([$box xMax], [$cut xMax]) - max([$box xMin], [$cut xMin])}]
    set overlap_y [expr {min([$box yMax], [$cut yMax]) - max([$box yMin], [$cut yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set width [expr {$width - $overlap_x}]
    }
  }
  set row_area [expr {$row_area + [um $width] * [um [$box dy]]}]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set text [format "utilization %.1f%% of %.0f um2 of rows (limit %.0f%%)" $utilization $row_area $max_utilization]
if {$utilization > $max_utilization} { fail $text } else { pass $text }

# macros: rule, orientation, place, halo, overlap
foreach rule $macro_rules {
  lassign $rule master_pattern name_pattern orient place
  set found {}
  foreach inst $macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        ($name_pattern eq "" || [regexp $name_pattern [$inst getName]])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $master_pattern $name_pattern: [llength $found] found, 1 expected"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set actual [$inst getOrient]
  if {$actual ne $orient && [dict get $orient_names $orient] ne $actual} {
    fail "macro $name is $actual, $orient expected"
  } else {
    pass "macro $name is $orient"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  switch -glob $place {
    south {
      set ok [expr {[um [expr {[$box yMin] - [$die yMin]}]] < 25}]
    }
    north {
      set ok [expr {[um [expr {[$die yMax] - [$box yMax]}]] < 25}]
    }
    column {
      set ok [expr {[um [$box xMin]] >= 1464 && [um [$box xMax]] <= 2864}]
    }
    default {
      lassign $place x y
      set ok [expr {abs([um [$box xMin]] - $x) < 0.01 && abs([um [$box yMin]] - $y) < 0.01}]
    }
  }
  if {$ok} { pass "macro $name is placed at $place" } else { fail "macro $name at [um [$box xMin]] [um [$box yMin]] is not at $place" }
}
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    fail "macro $name has no halo on every side"
  }
}
set keep_out_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} { continue }
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} { continue }
    set cbox [$cell getBBox]
    set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
    set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr keep_out_faults
      if {$keep_out_faults <= 5} {
        fail "cell [$cell getName] at [um $cx] [um $cy] lies in the halo of [$inst getName]"
      }
    }
  }
}
if {$keep_out_faults == 0} { pass "no cell in a macro halo" } else { fail "$keep_out_faults cells in macro halos" }

# pin sides
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_faults 0
set pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} { continue }
  set name [$bterm getName]
  set side ""
  foreach rule $pin_rules {
    if {[string match [lindex $rule 0] $name]} {
      set side [lindex $rule 1]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$side eq "" || [llength $bpins] == 0} {
    incr pin_faults
    fail "pin $name has no side or no shape"
    continue
  }
  incr pins
  set box [[lindex $bpins 0] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    south_west { set ok [expr {[$box yMin] == [$die yMin] && $cx < $half_x / 4}] }
    west_south { set ok [expr {[$box xMin] == [$die xMin] && $cy < $half_y}] }
  }
  if {!$ok} {
    incr pin_faults
    if {$pin_faults <= 5} { fail "pin $name is not on the $side edge" }
  }
}
if {$pin_faults == 0} { pass "$pins pins on their edges" } else { fail "$pin_faults pins off their edges" }

# partition pins keep their interface groups apart along the edge
if {$design eq "bb_band"} {
  set groups {
    clocks {clk_core clk_smp rst_core_n rst_smp_n hresetn}
    scan {scan_*}
    adc {adc_data* frame_*}
    fe_cfg {fe_cfg_*}
    code {code_*}
    pass {region_en pass_* ctx_* ctxw_*}
    dump {dump_*}
  }
  set spans {}
  dict for {group patterns} $groups {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set y [[lindex [$bterm getBPins] 0] getBBox]
          set y [$y yMin]
          if {$low eq "" || $y < $low} { set low $y }
          if {$high eq "" || $y > $high} { set high $y }
          break
        }
      }
    }
    if {$low eq ""} {
      fail "pin group $group is empty"
      continue
    }
    lappend spans [list $group $low $high]
  }
  set grouped 1
  foreach first $spans {
    foreach second $spans {
      lassign $first name_a low_a high_a
      lassign $second name_b low_b high_b
      if {$name_a ne $name_b && $low_a <= $high_b && $low_b <= $high_a} {
        set grouped 0
        fail "pin groups $name_a and $name_b interleave"
      }
    }
  }
  if {$grouped} { pass "pin groups kept apart: [join [dict keys $groups] {, }]" }
}

# scan: every flop a scan flop on scan_en, every gate on scan_en, chains once stitched
# placement buffers ports and long nets, so a net is traced back through buffers
# and inverter pairs

proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "NULL" : $bterm}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inverted ? "NULL" : $driver}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set scan_en_port [$block findBTerm scan_en]
set plain_flops 0
set scan_flops 0
set unstitched 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr plain_flops
    continue
  }
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp_* $master]} {
    if {[source_of [[$inst findITerm SCE] getNet]] ne $scan_en_port} { incr off_enable }
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[source_of [[$inst findITerm SCD] getNet]] eq [$inst findITerm Q]} { incr unstitched }
  }
}
if {$plain_flops > 0} { fail "$plain_flops flops without scan" } else { pass "$scan_flops scan flops" }
if {$off_enable > 0} { fail "$off_enable scan flops or clock gates off scan_en" } else { pass "scan_en on every scan flop and clock gate" }
if {$unstitched == $scan_flops} {
  puts "note chains not stitched yet"
} elseif {$unstitched > 0} {
  fail "$unstitched scan flops left out of stitched chains"
} else {
  set chained 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set driver [source_of [$bterm getNet]]
      if {$driver ne "NULL" && [string match *ITerm* $driver] &&
          [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        incr chained
      }
    }
  }
  pass "chains stitched, $chained scan outputs driven by scan flops"
}

# routing layers of the flow settings and supply pin layer
set config [read [open $::env(CHECK_CONFIG)]]
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> layer] && $layer eq $max_layer} {
  pass "signals routed up to $max_layer"
} else {
  fail "MAX_ROUTING_LAYER of $::env(CHECK_CONFIG) is not $max_layer"
}
set supply_faults 0
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} { incr supply_faults }
    }
  }
}
if {$supply_faults > 0} { fail "$supply_faults supply pin shapes off $supply_layer" } else { pass "supply pins on $supply_layer" }

if {$failures > 0} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: passed"
