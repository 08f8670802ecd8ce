create_clock -name clk_core -period 8.503 [get_ports clk_core]
create_clock -name clk_smp -period 24.437 [get_ports clk_smp]

# functional mode releases the resets through their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bb_band_functional.sdc]

# scan chains 0 to 2 on clk_core, 3 on clk_smp
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_input_delay {*}$core_clock -max 3.4 $core_chains
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[3]}]
set_input_delay {*}$sample_clock -max 9.775 [get_ports {scan_in[3]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 3.4 $core_chains
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[3]}]
set_output_delay {*}$sample_clock -max 9.775 [get_ports {scan_out[3]}]
