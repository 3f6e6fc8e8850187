# Worst slack of every data input, by check and data edge, without and with the constraints' derates, for
# scripts/view_derate.py: write_timing_model ignores set_timing_derate and times the inputs with an ideal
# edge, so the view's check values are raised by the difference. Every input gets input delay 0 against each clock; a port's slack then comes from the
# clock whose registers it reaches, since the clocks are not timed against each other.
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

# Hold is taken with an ideal edge at the inputs, where it is hardest, and setup with input_slew at every
# input, the limit that the view puts on its inputs, since the view's one setup value has no slew index.
proc write_view_slacks { path early late input_slew } {
  set first 1
  foreach clock [all_clocks] {
    if { $first } {
      set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    } else {
      set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    }
    set first 0
  }
  set plain [input_slacks]
  set_timing_derate -early $early
  set_timing_derate -late $late
  set derated [input_slacks]
  set_input_transition $input_slew [all_inputs -no_clocks]
  set slow_inputs [input_slacks]

  set slacks [open $path w]
  foreach before $plain after $derated slow $slow_inputs {
    lassign $before pin check edge plain_slack
    if { $check eq "setup" } {
      set derated_slack [lindex $slow 3]
    } else {
      set derated_slack [lindex $after 3]
    }
    # an unconstrained edge reads as infinite slack
    if { ![string is double -strict $plain_slack] || ![string is double -strict $derated_slack]
         || abs($plain_slack) > 1e20 || abs($derated_slack) > 1e20 } {
      puts $slacks "$pin $check $edge none none"
    } else {
      puts $slacks [format "%s %s %s %.4f %.4f" $pin $check $edge $plain_slack $derated_slack]
    }
  }
  close $slacks
}
