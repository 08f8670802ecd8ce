create_clock -name clk_core -period 8.503 [get_ports clk_core]
create_clock -name clk_smp -period 24.437 [get_ports clk_smp]
create_clock -name hclk -period 20.000 [get_ports hclk]
create_clock -name test_clk -period 40.000 [get_ports test_clk]
set_clock_uncertainty -setup 1.200 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# with scan_mode free both inputs of each clock mux reach the registers, but only one is ever selected
set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk_core clk_smp hclk}]

source [file join [file dirname [info script]] scafell_bb_functional.sdc]

# scan ports
set test_clock [at_mean_arrival test_clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_clock -min 0.0 $scan_inputs
set_input_delay {*}$test_clock -max 16.0 $scan_inputs
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -max 16.0 [get_ports scan_out*]

# the tester also drives the data inputs on test_clk in shift mode, so repair sees their hold there
set tester_inputs [get_ports {adc_data* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$test_clock -min 0.0 -add_delay $tester_inputs
set_input_delay {*}$test_clock -max 16.0 -add_delay $tester_inputs
