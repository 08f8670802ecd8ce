# long nets grow in detailed routing after the last repair at global
# routing, so slew, load and hold are repaired once more on the extracted
# wires, and only the nets that the repair touched are routed again

set block [ord::get_db_block]

# sign-off extracts once with the open extractor and scales the capacitance
# of the slow and fast corners by 1.12 and 0.88 in the SPEF's unit, so the
# routed layout goes through the same extractor and each corner reads a
# copy scaled alike; the router's own extraction put the top's clock sinks
# up to 66 ps later against the partitions' than sign-off's did
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set ::extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_corners {spef} {
  set def [file rootname $spef].def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    openroad -no_splash -no_init -threads 4 -exit $::extract_script > [file rootname $spef].log 2>@1
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "route repair: no *C_UNIT 1 PF in $spef"
    }
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}
proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# legalizes the cells that a repair changed and routes their nets again;
# only new and resized cells move, and the decap cells make room for them,
# since decap fills the gaps near busy logic and left a slew buffer 370 um
# from its loads
proc eco_route {cells_before extra_nets drc_report} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a changed or moved cell go
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 80 "route repair: [llength $changed] cells added, resized or moved, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# extracted parasitics of the routed wires
extract_corners $spef
read_corners $spef


set cells_before [cell_snapshot]
global_route -start_incremental

# the tap's chain was sized at the tree on estimated wires; if the extracted
# wires leave either corner more than 35 ps off, which leaves room for the
# repair's own moves within the 50 ps bound, the chain's stage sizes and
# count are set again, the count foreseen from each stage's delay at both
# corners; clk_core_top keeps its size, since moving it reroutes the tree's root
source [file dirname [info script]]/clock_tap_scafell_bb.tcl
set ::block $block
set_propagated_clock [all_clocks]
set tap_sinks [tap_top_sinks]
set tap_count [llength [tap_chain]]
set tap_touched {}
set tap_errors [tap_errors [tap_measure $tap_sinks]]
tap_report "routing, as routed" $tap_count $tap_errors
if {$tap_count > 0 && [tap_worst $tap_errors] > 0.035} {
  set tap_stage {}
  foreach corner $::tap_corners {
    dict set tap_stage $corner [expr {([tap_arrival [get_pins clk_core_top_buffer/A] $corner] - \
      [tap_arrival [get_pins clk_core_centre_buffer/X] $corner]) / $tap_count}]
  }
  set measured [tap_measure $tap_sinks]
  set tap_best {}
  for {set count [expr {max(0, $tap_count - 2)}]} {$count <= $tap_count + 2} {incr count} {
    set shift [dict map {corner delay} $tap_stage {expr {($count - $tap_count) * $delay}}]
    lassign [tap_fine $measured $shift] worst counts errors
    if {![llength $tap_best] || $worst < [lindex $tap_best 0]} {
      set tap_best [list $worst $count $counts $errors]
    }
  }
  lassign $tap_best worst count counts errors
  tap_set_masters $counts
  if {$count != $tap_count} {
    set tap_touched [tap_set_chain $count]
  }
  tap_report "routing, foreseen" $count $errors
}

# sign-off picks the reference register of the port delays at each corner on
# its own, and at the fast corner its test_clk reference arrives about
# 0.19 ns before the one that the flow picks for both corners together, so
# the tester's inputs are repaired against an edge 0.2 ns earlier
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set tester_inputs [get_ports {scan_en scan_in* adc_data* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}[at_mean_arrival test_clk] -min -0.2 -add_delay $tester_inputs

# at the chip's ports the tester's reference is the mean arrival over the
# partitions' sinks too, which flat timing put 0.17 ns after the top's own at
# the fast corner, so the outputs are repaired against an edge 0.2 ns later
set_output_delay {*}[at_mean_arrival test_clk] -min -0.2 -add_delay [all_outputs]
read_corners $spef
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set hold_before [sta::worst_slack_cmd min]

# the scaled extraction leaves slews up to 7% under sign-off's and hold up
# to 14 ps over it
# hold repair would size cells down to make room for its buffers, which left
# drivers of long nets over the slew limit
repair_design -slew_margin 7 -cap_margin 7
repair_timing -hold -hold_margin 0.03 -skip_size_down

eco_route $cells_before $tap_touched $::env(REPORTS_DIR)/5_route_repair_drc.rpt

# limits on the new wires; up to three more rounds take what the wires of
# the round before left over the limits
extract_corners $spef
read_corners $spef
for {set round 2} {$round <= 4} {incr round} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
      [sta::worst_slack_cmd min] >= 0} {
    break
  }
  utl::info FLW 83 "route repair: round $round for [sta::max_slew_violation_count] slew and\
[sta::max_capacitance_violation_count] load faults, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  set cells_before [cell_snapshot]
  global_route -start_incremental
  repair_design -slew_margin 7 -cap_margin 7
  repair_timing -hold -hold_margin 0.03 -skip_size_down
  eco_route $cells_before {} $::env(REPORTS_DIR)/5_route_repair_${round}_drc.rpt
  extract_corners $spef
  read_corners $spef
}
utl::info FLW 81 "route repair: slew faults $slew_before to [sta::max_slew_violation_count], load faults $cap_before to [sta::max_capacitance_violation_count]"
utl::info FLW 82 "route repair: worst hold slack [format %.3f [sta::time_sta_ui $hold_before]] to [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
tap_report "routing, extracted" [llength [tap_chain]] [tap_errors [tap_measure $tap_sinks]]
