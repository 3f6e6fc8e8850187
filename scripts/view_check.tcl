set out $::env(FLAT_OUT)

# bcu's Liberty view alone, in a wrapper of one instance, or the design as flat timing reads it
if {[info exists ::env(VIEW_WRAPPER)]} {
  file mkdir $out
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(FLAT_TOP)
  foreach sdc $::env(FLAT_SDC) { source $sdc }
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} else {
  source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
}

# a pin held by case analysis has no paths, but reads 0 ps of slack
proc slack_of {pin side rf} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { return none }
  set slack [get_property $pin slack_${side}_$rf]
  if {$slack in {INF -INF inf -inf}} { return none }
  if {![string is double -strict $slack]} { error "cannot read the slack '$slack' of [get_full_name $pin]" }
  if {abs($slack) > 1e6} { return none }
  return [format %.3f $slack]
}

proc write_slacks {writer kind name pin} {
  foreach {side check} {max setup min hold} {
    foreach rf {rise fall} {
      puts $writer "$kind $name $check $rf [slack_of $pin $side $rf]"
    }
  }
}

# vertex slack by check and data edge at every input pin of a tile's Liberty view and at every data input
set writer [open $out/view_slacks.txt w]
set sources {}
foreach clock [all_clocks] {
  puts $writer "period [get_name $clock] [get_property $clock period]"
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == bcu_tile"] {
  if {[get_property $cell is_hierarchical]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    # the view's supply pins are inputs without a net
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    write_slacks $writer tile [get_full_name $pin] $pin
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $sources} continue
  write_slacks $writer port [get_full_name $port] [sta::get_port_pin $port]
}
puts $writer done
close $writer
