source [file dirname [info script]]/spare_flops.tcl

# port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# cells whose outputs no longer reach anything, such as an inverter whose
# loads the placer's repair moved to a copy of its signal; the sweep goes on
# until their drivers are left with loads
set block [ord::get_db_block]
set dead_cells 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  incr dead_cells [llength $dead]
}
utl::info FLW 74 "cells without loads removed: $dead_cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::stage_report 4_cts_timing
source [file dirname [info script]]/report_stage.tcl
