create_clock -name clk_core -period 8.503 [get_ports clk_core]
create_clock -name clk_smp -period 24.437 [get_ports clk_smp]
# the top's muxes put test_clk on both clock ports while scanning
create_clock -name test_clk -period 40.000 -add [get_ports {clk_core clk_smp}]
set_clock_uncertainty -setup 1.200 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# the top's clock muxes pass either test_clk or the functional clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk_core clk_smp}]

source [file join [file dirname [info script]] bb_band_functional.sdc]

# scan ports
set test_clock [at_mean_arrival test_clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_clock -min 0.0 $scan_inputs
set_input_delay {*}$test_clock -max 16.0 $scan_inputs
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -max 16.0 [get_ports scan_out*]
