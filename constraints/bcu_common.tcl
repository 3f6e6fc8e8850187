# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock, 50 MHz
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# clock trees
set_max_transition -clock_path 75 [get_clocks {clk tck}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# test controls
# scan_enable and test_mode are static in each mode, so the scan muxes, clock gates and the reset bypass are timed in that mode's position only
set_case_analysis $test_controls [get_ports scan_enable]
set_case_analysis $test_controls [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# input stream, west
set stream_inputs [get_ports {in_data[*] in_valid in_last}]
set_input_delay {*}$core_outside -max $input_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# output stream, east
set_input_delay {*}$core_outside -max $input_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_outside -max $output_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# error flag
set_output_delay {*}$core_outside -max $output_budget [get_ports error]
set_output_delay {*}$core_outside -min 0 [get_ports error]

# scan chains and test controls
set test_inputs [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$core_outside -max $input_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
if { !$test_controls } {
  # scan_in feeds only the SI pins of scan flops whose SE is scan_enable, so with scan_enable at 0 no register
  # takes a bit from it. It is timed for setup in shift, and its hold stays checked here. make scan-in-cone
  # proves the structure on the signed-off netlists
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# TAP, half the TCK period
set_input_delay {*}$tap_outside -max 10000 [get_ports {tdi tms}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tdi tms}]

# tdo is launched on the falling edge of tck, so its budget counts from that edge and leaves the
# internal path half the period; from the next rising edge nothing would be left
set_output_delay {*}$tap_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]

# asynchronous resets
# rst_n is sampled by the core's two-flop synchroniser (and drives the core reset directly in test mode),
# so it has no clock; the bound keeps its wire to the first stage short and the hold check is meaningless
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously and is released with tck stopped or slow, so it is bounded by
# half the TCK period like the other TAP pins and has no removal check against a clock it does not follow
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings between clk and tck
# the BIST request, acknowledge and error bit cross through two-flop synchronisers and the BIST result is
# held while the acknowledge is high, so each path needs only a bound of one core cycle and no hold check
set_max_delay -ignore_clock_latency 833.334 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 833.334 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
