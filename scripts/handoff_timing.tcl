foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)

puts "reading constraints"
if {[catch { read_sdc $::env(READ_SDC) } message]} {
  puts "Error: $message"
  exit 1
}
puts "constraints read"

# timer settings of sign-off, which are no part of SDC
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(READ_OUT) w]
report_parasitic_annotation -report_unannotated > $::env(READ_OUT).annotation
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
  }
  puts $out [join [list worst $side [format %.6f [worst_slack -$side]]] \t]
}
close $out

report_checks -path_delay max -group_path_count 3 -digits 4 > [file rootname $::env(READ_OUT)]_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 4 > [file rootname $::env(READ_OUT)]_hold.rpt
