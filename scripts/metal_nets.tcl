# extracted capacitance and worst load slew of each net of a metal-only change, at one corner

foreach lib $::env(NETS_LIBS) {
  read_liberty $lib
}
read_db $::env(NETS_DB)
read_spef $::env(NETS_SPEF)
# sign-off writes its constraints with loads in fF
set_cmd_units -capacitance fF
read_sdc $::env(NETS_SDC)
set_propagated_clock [all_clocks]

# lengths as the splice reported them
set lengths [dict create]
set handle [open $::env(NETS_LENGTHS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line 3]]} {
    dict set lengths [string map {\\ {}} [lindex $line 0]] [lindex $line 3]
  }
}
close $handle

set rows {}
set handle [open $::env(NETS_LIST)]
foreach name [split [string trim [read $handle]] \n] {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "metal_nets: no net $name"
  }
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set capacitance [expr {[$net capacitance [sta::cmd_corner] max] * 1e12}]
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend rows [list $name $length [llength $loads] $capacitance $slew]
}
close $handle

set out [open $::env(NETS_OUT) w]
puts $out [format "%-30s %8s %6s %9s %9s" net um loads pF "slew ns"]
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts $out [format "%-30s %8.1f %6d %9.4f %9.3f" {*}$row]
}
close $out

# worst setup and hold paths through the change's nets
set names [split [string trim [read [open $::env(NETS_LIST)]]] \n]
sta::with_output_to_variable setup {
  report_checks -through [get_nets $names] -path_delay max -group_path_count 5 -format end
}
sta::with_output_to_variable hold {
  report_checks -through [get_nets $names] -path_delay min -group_path_count 5 -format end
}
sta::with_output_to_variable worst {
  report_checks -through [get_nets $names] -path_delay min_max -fields {slew cap} -digits 3
}
set out [open $::env(NETS_PATHS) w]
puts $out $setup
puts $out $hold
puts $out $worst
close $out
