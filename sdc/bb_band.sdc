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

# in shift mode the tester samples every output and drives every input on
# test_clk, as the sign-off shift mode has it; only hold matters at 25 MHz,
# and without these the flow left fe_cfg_ack with 24 ps of hold
set shift_inputs [get_ports {rst_core_n rst_smp_n hresetn adc_data* frame_mark frame_half fe_cfg_freq* fe_cfg_select* fe_cfg_calibrate fe_cfg_threshold* fe_cfg_req code_family code_length* region_en pass_half ctx_valid ctx_beat ctx_data* ctxw_ready dump_ready code_req code_write code_addr* code_wdata*}]
set_input_delay {*}$test_clock -min 0.0 -add_delay $shift_inputs
set_output_delay {*}$test_clock -min 0.0 -add_delay [all_outputs]
