source [file join [file dirname [info script]] read_flat.tcl]

# register and macro clock pins with their early and late test_clk arrival
set clock_pins [all_registers -clock [get_clocks test_clk] -clock_pins]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_macro]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
        lappend clock_pins $pin
      }
    }
  }
}
foreach pin $clock_pins {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set at [string first "(test_clk ^) r " $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
    puts "sink [get_full_name $pin] $early $late"
  }
}

# worst hold path of each endpoint within 5 ns of slack
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5.0] {
  puts "hold [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
}
