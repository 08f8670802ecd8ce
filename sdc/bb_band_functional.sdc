set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.734 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
# views for the top are written with block_views set, because write_timing_model counts a port driver into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# sample interface from the capture pipeline
set sample_clock [at_mean_arrival clk_smp]
set sample_inputs [get_ports {adc_data* frame_mark frame_half}]
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_input_delay {*}$sample_clock -max 9.775 $sample_inputs

# pass interface and code settings
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {code_family code_length* region_en pass_half ctx_valid ctx_beat ctx_data* ctxw_ready dump_ready code_req code_write code_addr* code_wdata*}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max 3.4 $core_inputs
set core_outputs [get_ports {pass_start pass_done pass_busy ctx_ready ctxw_valid ctxw_beat ctxw_data* dump_valid dump_data* code_ack code_rdata*}]
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max 3.4 $core_outputs

# front-end settings crossing
# held settings and request toggle come from hclk registers at the top; this side takes 40% of one hclk period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {fe_cfg_freq* fe_cfg_select* fe_cfg_calibrate fe_cfg_threshold* fe_cfg_req}]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports {fe_cfg_freq* fe_cfg_select* fe_cfg_calibrate fe_cfg_threshold* fe_cfg_req}] -to [get_clocks {clk_core clk_smp}]
# acknowledge toggle goes to an hclk synchronizer at the top; this side takes 40% of one hclk period
set_max_delay 8.0 -ignore_clock_latency -to [get_ports fe_cfg_ack]
# hold is meaningless towards an asynchronous capture
set_false_path -hold -from [get_clocks {clk_core clk_smp}] -to [get_ports fe_cfg_ack]

# asynchronous reset pins
# raw core reset into its synchronizer; 40% of one clk_core period
set_max_delay 3.4 -ignore_clock_latency -from [get_ports rst_core_n]
# assertion and release are both synchronized, so hold is not checked
set_false_path -hold -from [get_ports rst_core_n]
# raw sample reset into its synchronizer; 40% of one clk_smp period
set_max_delay 9.775 -ignore_clock_latency -from [get_ports rst_smp_n]
# assertion and release are both synchronized, so hold is not checked
set_false_path -hold -from [get_ports rst_smp_n]
# raw bus reset into its clk_smp synchronizer; 40% of one hclk period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports hresetn]
# the release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports hresetn]
