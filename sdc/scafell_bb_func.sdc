create_clock -name clk_core -period 8.503 [get_ports clk_core]
create_clock -name clk_smp -period 24.437 [get_ports clk_smp]
create_clock -name hclk -period 20.000 [get_ports hclk]

# functional mode selects the port clocks at the muxes and keeps scan flops on D
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scafell_bb_functional.sdc]

# scan chains, timed on their own domains
set core_clock [at_mean_arrival clk_core]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17]}]
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_input_delay {*}$core_clock -max 3.4 $core_chains
set sample_chains [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[18]}]
set_input_delay {*}$sample_clock -min 0.0 $sample_chains
set_input_delay {*}$sample_clock -max 9.775 $sample_chains
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[19]}]
set_input_delay {*}$bus_clock -max 8.0 [get_ports {scan_in[19]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17]}]
set_output_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 3.4 $core_chains
set sample_chains [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[18]}]
set_output_delay {*}$sample_clock -min 0.0 $sample_chains
set_output_delay {*}$sample_clock -max 9.775 $sample_chains
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[19]}]
set_output_delay {*}$bus_clock -max 8.0 [get_ports {scan_out[19]}]
