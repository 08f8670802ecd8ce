# pins by interface on the edges given in the interface document

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# spread ports evenly along one edge between two positions
proc place_row {names edge layer from to} {
  set block [ord::get_db_block]
  set north [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $north] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# core clock and reset, south edge at the west end
place_row [port_names {clk_core rst_core_n}] south Metal2 60 80

# sample clock, reset and ADC streams, west edge in the south half
place_row [port_names {clk_smp rst_smp_n adc_data*}] west Metal3 60 160

# bus, north edge over the column
place_row [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp irq}] \
  north Metal2 1484 2844

# test clock and scan, south edge under the column
place_row [port_names {test_clk scan_mode scan_en scan_in* scan_out*}] south Metal2 1484 2844
