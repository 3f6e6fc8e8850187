# one corner or one mode a session: with several corners loaded every view would take the slow arcs
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set name [dict get {SS slow TT typ FF fast} $corner]
set out $::env(HANDOFF_DIR)

if { $design eq "bcu" } {
  source $::env(TOP_FLOW)/views.tcl
  read_views $corner $::env(TILE_VIEWS)
} else {
  foreach vt {L R SL} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT_${corner}_nldm] $group]]
    }
  }
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# a mode's constraints with the port budgets resolved against the slow corner's clock arrival, so that they
# read without the sign-off installation
if { [info exists ::env(HANDOFF_SDC)] } {
  read_spef $out/${design}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/[file tail $::env(HANDOFF_SDC)]
  exit
}

# the kit's extraction rules hold one RC set, so the three corners' files carry the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${design}_$name.spef
read_spef $out/${design}_$name.spef

# the tile's LEF, Liberty and netlist are the views that the top was built with
if { $design eq "bcu" } {
  read_sdc $::env(TOP_FLOW)/handoff.sdc
  if { $corner eq "SS" } {
    write_verilog $out/bcu.v
    write_abstract_lef -bloat_occupied_layers $out/bcu.lef
  }

  # the edge that chip integration is asked for at this corner
  set_input_transition [dict get $::env(HANDOFF_CLOCK_SLEWS) $corner] [get_ports clk]
  write_timing_model -library_name bcu_$name $out/bcu_$name.lib
  source $::env(BCU_ROOT)/flow/view_slacks.tcl
  write_view_slacks $out/bcu_$name.lib.slacks $::env(VIEW_EARLY_DERATE) $::env(VIEW_LATE_DERATE) \
    $::env(VIEW_INPUT_SLEW)
}
