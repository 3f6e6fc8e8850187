# core clock, 1.2 GHz
create_clock -name clk -period 833.334 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_enable and test_mode are held low in operation, so the scan muxes and clock gates sit on their functional inputs
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock tree
set_max_transition -clock_path 75 [get_clocks clk]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west slot stream
set slot_inputs [get_ports {west_valid west_first west_last west_pass[*] west_residue[*] west_const[*]}]
set_input_delay {*}$outside -max 450 $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs

# west configuration writes
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 450 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# synchronised reset from the top
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains and test controls
set test_inputs [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$outside -max 450 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# east result
set result_outputs [get_ports {east_valid east_residue[*]}]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
