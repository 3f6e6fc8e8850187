# core clock, 100 MHz scan shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_enable and test_mode are held high through shift, so every flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock tree
set_max_transition -clock_path 75 [get_clocks clk]

# budgets of half the shift period from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every data input and output of the tile
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
