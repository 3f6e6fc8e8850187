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

# write_timing_model ignores set_timing_derate, so each input's worst slack is taken without and with the
# constraints' derates and the check values are raised by the difference (scripts/view_derate.py)
set_input_delay 0 -clock clk [all_inputs -no_clocks]
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    # ports held by case analysis have no checks in the view
    if { [sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X" } {
      continue
    }
    foreach {check property} {setup slack_max hold slack_min} {
      foreach edge {rise fall} {
        lappend slacks [list [get_full_name $port] $check $edge [get_property $port ${property}_$edge]]
      }
    }
  }
  return $slacks
}
set plain [input_slacks]
set_timing_derate -early $::env(VIEW_EARLY_DERATE)
set_timing_derate -late $::env(VIEW_LATE_DERATE)
set derated [input_slacks]

set slacks [open $view.slacks w]
foreach before $plain after $derated {
  lassign $before pin check edge plain_slack
  set derated_slack [lindex $after 3]
  # an unconstrained edge reads as infinite slack
  if { ![string is double -strict $plain_slack] || ![string is double -strict $derated_slack]
       || abs($plain_slack) > 1e20 || abs($derated_slack) > 1e20 } {
    puts $slacks "$pin $check $edge none none"
  } else {
    puts $slacks [format "%s %s %s %.4f %.4f" $pin $check $edge $plain_slack $derated_slack]
  }
}
close $slacks
