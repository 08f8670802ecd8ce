set block [ord::get_db_block]

# functional clock port of a register clock pin, and whether a clock gate lies between
proc clock_root {iterm} {
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set gated 1
        set pin CLK
      }
      sg13g2_mux2_* {
        # the clock muxes take the functional clock on A0
        set pin A0
      }
      sg13g2_buf_* - sg13g2_inv_* {
        set pin A
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

# stripes along y, run alternately west and east, starting from the east
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a spare flop goes where it lengthens its list's path the least, since the
# clusters stand on their own grid and a stripe of the serpentine could
# otherwise run from one cluster to the next across the core
proc insert_nearest {order inst} {
  lassign [$inst getLocation] x y
  if {![llength $order]} {
    return [list $inst]
  }
  set points [lmap item $order {$item getLocation}]
  lassign [lindex $points 0] fx fy
  set best_cost [expr {abs($x - $fx) + abs($y - $fy)}]
  set best 0
  lassign [lindex $points end] lx ly
  set cost [expr {abs($x - $lx) + abs($y - $ly)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best [llength $order]
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] ax ay
    lassign [lindex $points $index] bx by
    set cost [expr {abs($x - $ax) + abs($y - $ay) + abs($x - $bx) + abs($y - $by) - abs($ax - $bx) - abs($ay - $by)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $index
    }
  }
  return [linsert $order $best $inst]
}

# sort scan flops by domain
set domains [lsort -unique $::env(SCAN_CHAINS)]
foreach domain $domains {
  dict set free $domain {}
  dict set gated $domain {}
  dict set syncs $domain {}
}
set unknown 0
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign $root port behind_gate
  if {$port eq "" || $port ni $domains} {
    incr unknown
    utl::warn FLW 52 "scan flop [$inst getName] is clocked from '$port', which has no chain"
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {[regexp {^(.*(?:_sync|u_rst_[a-z]+))\.stage\[(\d+)\]} $name -> group stage]} {
    dict set syncs $port $group $stage $inst
  } elseif {[string match spare_* $name]} {
    lappend spares [list $port $behind_gate $inst]
  } elseif {$behind_gate} {
    dict lappend gated $port $inst
  } else {
    dict lappend free $port $inst
  }
}
utl::info FLW 57 "scan flops by clock: [join [lmap domain $domains {format "%s %d free, %d gated" $domain [llength [dict get $free $domain]] [llength [dict get $gated $domain]]}] {; }]"
if {$unknown > 0} {
  utl::error FLW 53 "$unknown scan flops are on no chain's clock"
}

# chain order of each domain
# synchronizer stages go first and in stage order, so that a first stage
# only ever feeds its own next stage and no chain ends on it
set stripe [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach domain $domains {
  set order {}
  set groups {}
  dict for {group stages} [dict get $syncs $domain] {
    set first [dict get $stages [lindex [lsort -integer [dict keys $stages]] 0]]
    lassign [$first getLocation] x y
    lappend groups [list $y $x $group]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    set stages [dict get $syncs $domain [lindex $item 2]]
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend order [dict get $stages $stage]
    }
  }
  set sync_count [llength $order]
  set free_order [serpentine [dict get $free $domain] $stripe]
  set gated_order [serpentine [dict get $gated $domain] $stripe]
  foreach spare $spares {
    lassign $spare port behind_gate inst
    if {$port ne $domain} {
      continue
    }
    if {$behind_gate} {
      set gated_order [insert_nearest $gated_order $inst]
    } else {
      set free_order [insert_nearest $free_order $inst]
    }
  }
  lappend order {*}$free_order {*}$gated_order
  dict set orders $domain $order
  dict set sync_counts $domain $sync_count
}

# cut each domain's order into its chains
set first_port $::env(SCAN_FIRST_PORT)
set chain_count [llength $::env(SCAN_CHAINS)]
foreach domain $domains {
  set chains_here [lsearch -all -exact $::env(SCAN_CHAINS) $domain]
  set order [dict get $orders $domain]
  set length [llength $order]
  set pieces [llength $chains_here]
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($length * ($piece + 1)) / $pieces}]
    set chain [lindex $chains_here $piece]
    dict set members $chain [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
}

# a sg13g2_buf_2 inside the core beside a port pin, from net input to net output
proc port_buffer {block name bterm input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lappend ::scan_port_buffers $name
}

# stitch
set ::scan_port_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set flops [dict get $members $chain]
  if {[llength $flops] == 0} {
    utl::error FLW 54 "scan chain $index has no flops"
  }

  # port buffers were placed before the chains had loads, so the scan input gets its own
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  port_buffer $block "scan_in_buffer_$index" $scan_in $port_net $previous
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the RTL ties scan_out low through a buffer, which now drives the chain end
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    lappend ::scan_port_buffers [[$driver getInst] getName]
  } else {
    # where the tie drives the port directly, the chain end would reach the
    # port with its functional loads on the same net, so it gets a buffer
    set tie_net $out_net
    if {$out_net ne "NULL"} {
      $scan_out disconnect
    }
    set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    $scan_out connect $port_net
    port_buffer $block "scan_out_buffer_$index" $scan_out $previous $port_net
  }

  # drop the tie cell once nothing else reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set last [lindex $flops end]
  utl::info FLW 55 "scan chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [$last getName]"
}
# repair would take the scan port buffers for spare ones
set_dont_touch [get_cells $::scan_port_buffers]

dict for {domain count} $sync_counts {
  utl::info FLW 56 "$domain: $count synchronizer stages lead its first chain"
}
