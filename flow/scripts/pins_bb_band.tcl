# east edge groups, south to north
# the dump group ends nearest the middle of the top, where the sequencer is

set groups {
  {clk_core clk_smp rst_core_n rst_smp_n hresetn}
  {scan_mode scan_en scan_in* scan_out*}
  {adc_data* frame_mark frame_half}
  {fe_cfg_freq* fe_cfg_select* fe_cfg_calibrate fe_cfg_threshold* fe_cfg_req fe_cfg_ack}
  {code_family code_length* code_req code_write code_addr* code_wdata* code_ack code_rdata*}
  {region_en pass_half pass_start pass_done pass_busy ctx_valid ctx_beat ctx_data* ctx_ready
   ctxw_valid ctxw_beat ctxw_data* ctxw_ready}
  {dump_valid dump_ready dump_data*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]

set ordered {}
foreach group $groups {
  set names {}
  foreach pattern $group {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lappend ordered $names
}

# the run ends 56 um below the north edge, so that the pins keep their
# place towards the middle of the top whatever the partition height
set pitch 1.26
set group_gap 12.6
set north_clearance 56.04
set count 0
foreach names $ordered {
  incr count [llength $names]
}
set span [expr {($count - 1) * $pitch + ([llength $ordered] - 1) * $group_gap}]
set y [expr {round(($top - $north_clearance - $span) / $pitch) * $pitch}]
if {$y < 20} {
  utl::error FLW 20 "east edge pins need $span um, more than the edge holds"
}

foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $east $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + $group_gap}]
}
