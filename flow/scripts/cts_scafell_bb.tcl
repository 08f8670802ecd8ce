source [file dirname [info script]]/spare_flops.tcl

# the tap's chain is sized on the built tree, then timing is repaired as in the partition
source [file dirname [info script]]/clock_tap_scafell_bb.tcl
set ::block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# for each size of clk_core_top, buf_2 stages one at a time until the worse
# corner's error grows again, then the mix of stage sizes around that count;
# a stage moves the slow corner about 2.4 times as far as the fast one, so
# the finer steps of the mix matter; the wires take sign-off's corner
# scaling meanwhile
wire_values slow 1.12
wire_values fast 0.88
set sinks [tap_top_sinks]
set best {}
foreach root $::tap_roots {
  tap_set_root $root
  tap_set_chain 0
  estimate_parasitics -placement
  set measured [tap_measure $sinks]
  set root_errors [tap_errors $measured]
  set root_count 0
  for {set count 1} {$count <= 40} {incr count} {
    tap_set_chain $count
    tap_set_masters [list 0 $count 0]
    estimate_parasitics -placement
    set errors [tap_errors $measured]
    if {[tap_worst $errors] > [tap_worst $root_errors]} {
      break
    }
    set root_count $count
    set root_errors $errors
  }
  if {$count > 40} {
    utl::error FLW 73 "clock tap: 40 stages still leave the top's sinks early"
  }
  for {set count [expr {max(1, $root_count - 4)}]} {$count <= $root_count + 1} {incr count} {
    tap_set_chain $count
    estimate_parasitics -placement
    lassign [tap_fine $measured] worst counts errors
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst $root $count $counts $errors]
    }
  }
}
lassign $best worst root count counts errors
tap_set_root $root
tap_set_chain $count
tap_set_masters $counts
tap_report "the tree" $count $errors
wire_values slow
wire_values fast
estimate_parasitics -placement

source [file dirname [info script]]/cts_repair.tcl
