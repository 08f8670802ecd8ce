# the top's muxes put test_clk on both clock ports while scanning
create_clock -name test_clk -period 40.000 [get_ports {clk_core clk_smp}]
set_clock_uncertainty -setup 1.200 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# shift mode holds the resets inactive and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# every port but the clocks and scan controls follows the tester on test_clk
set test_clock [at_mean_arrival test_clk]
set shift_inputs [get_ports {rst_core_n rst_smp_n hresetn scan_in* adc_data* frame_mark frame_half fe_cfg_freq* fe_cfg_select* fe_cfg_calibrate fe_cfg_threshold* fe_cfg_req code_family code_length* region_en pass_half ctx_valid ctx_beat ctx_data* ctxw_ready dump_ready code_req code_write code_addr* code_wdata*}]
set_input_delay {*}$test_clock -min 0.0 $shift_inputs
set_input_delay {*}$test_clock -max 16.0 $shift_inputs
set_output_delay {*}$test_clock -min 0.0 [all_outputs]
set_output_delay {*}$test_clock -max 16.0 [all_outputs]
