set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.734 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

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

# adc streams
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -min 1.0 [get_ports adc_data*]
set_input_delay {*}$sample_clock -max 11.0 [get_ports adc_data*]

# ahb-lite slave
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_input_delay {*}$bus_clock -max 9.0 $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs

# clock domain crossings
# bridge request toggle and held command; bounded by one clk_core period
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# bridge acknowledge, read data and overrun event; bounded by one clk_core period
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# frame event into the core domain; bounded by one clk_core period
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# core reset seen by the sample domain; bounded by one clk_core period
set_max_delay 8.503 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# frame event and settings acknowledge into the bus domain; bounded by one hclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
# settings request toggle and held settings; bounded by one hclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]

# asynchronous reset pins
# raw core reset into its synchronizers; bounded by one clk_core period
set_max_delay 8.503 -ignore_clock_latency -from [get_ports rst_core_n]
# assertion and release are both synchronized, so hold is not checked
set_false_path -hold -from [get_ports rst_core_n]
# raw sample reset into its synchronizers; bounded by one clk_smp period
set_max_delay 24.437 -ignore_clock_latency -from [get_ports rst_smp_n]
# assertion and release are both synchronized, so hold is not checked
set_false_path -hold -from [get_ports rst_smp_n]
# raw bus reset into its synchronizers, also in the sample domain; bounded by one hclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
# the release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports hresetn]
