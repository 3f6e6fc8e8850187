# one corner a session: with several corners loaded the fast view would get the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the slow session extracts the routed tile and writes the views that do not depend on the corner;
# a placed tile has estimated parasitics only, for the top's early runs
set routed [expr { $::env(VIEW_STAGE) eq "final" }]
if { $::env(VIEW_CORNER) eq "slow" } {
  if { $routed } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEW_DIR)/bcu_tile.spef
  }
  write_verilog $::env(VIEW_DIR)/bcu_tile.v
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bcu_tile.lef.new
}
# every corner times the extracted wires, the slow one too: extraction alone leaves the timer without
# them, and the slow view's clock tree and input setup came out 40 to 60 ps short
if { !$routed } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_DIR)/bcu_tile.spef
}

# the edge that the top's clock driver hands over at this corner
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]

set view $::env(VIEW_DIR)/bcu_tile_$::env(VIEW_CORNER).lib
write_timing_model -library_name bcu_tile_$::env(VIEW_CORNER) $view

source $::env(VIEW_SLACKS_SCRIPT)
write_view_slacks $view.slacks $::env(VIEW_EARLY_DERATE) $::env(VIEW_LATE_DERATE) $::env(VIEW_INPUT_SLEW)
