set ::views_script [file normalize [info script]]

# the three thresholds of one corner (SS, TT or FF)
proc read_cells { corner } {
  set libs $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      read_liberty [glob $libs/asap7sc7p5t_[string map [list * ${vt}VT_${corner}_nldm] $group]]
    }
  }
}

# Liberty of one corner: the cells, the tile's view and the SRAMs' one typical view
proc read_views { corner tile_views } {
  read_cells $corner
  read_liberty $tile_views/bcu_tile_[dict get {SS slow TT typ FF fast} $corner].lib
  foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
}

# late clock arrival at the tile's first and last register after its clock pin, in ps, at the view's corner
# The tree is timed on the tile's netlist and SPEF beside the view, at the slew on the tiles' clock pins in
# this session, because a view times its tree paths at an ideal clock edge. A view whose own paths are far
# from these gets a warning: one written without the tile's parasitics was 50 ps short at SS.
proc tile_clock_tree { view {slew ""} } {
  set folder [file dirname $view]
  set corner [dict get {slow SS typ TT fast FF} [regsub {^bcu_tile_(\w+)\.lib$} [file tail $view] {\1}]]
  if { $slew eq "" } {
    set slews {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == bcu_tile" *] {
      lappend slews [get_property [get_pins -of_objects $cell -filter "lib_pin_name == clk"] slew_max]
    }
    if { ![llength $slews] } {
      error "tile_clock_tree: no bcu_tile clock pin in the design to take the slew from"
    }
    set slew [expr { [tcl::mathop::+ {*}$slews] / [llength $slews] }]
  }
  set script [list source $::views_script]
  append script "
    read_cells $corner
    read_verilog [list $folder/bcu_tile.v]
    link_design bcu_tile
    read_spef [list $folder/bcu_tile.spef]
    create_clock -name clk -period 833.334 \[get_ports clk\]
    set_propagated_clock \[get_clocks clk\]
    set_input_transition $slew \[get_ports clk\]
    set_case_analysis 0 \[get_ports {scan_enable test_mode}\]
    set_timing_derate -late 1.05
    puts \"tree \[tile_register_arrivals\]\"
  "
  set log [exec sta -no_init -exit -threads 1 << $script 2>@1]
  if { ![regexp -line {^tree (\S+) (\S+) (\d+)$} $log -> first last registers] || $registers == 0 } {
    error "tile_clock_tree: no register arrival from $folder/bcu_tile.v at $corner:\n[string range $log end-2000 end]"
  }
  utl::info FLW 956 [format "tile registers %.1f to %.1f ps after the clock pin at %s, %.1f ps slew, %d registers" \
    $first $last $corner $slew $registers]

  # the view's latest tree path, late-derated as the session's
  set file [open $view]
  set text [read $file]
  close $file
  if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> path] } {
    error "$view has no max_clock_tree_path on its clock pin"
  }
  if { abs($last - $path) > 20.0 } {
    utl::warn FLW 957 [format "%s gives the tile's clock tree %.1f ps, its netlist and SPEF %.1f ps: write the views again" \
      [file tail $view] $path $last]
  }
  return [dict create min $first max $last slew $slew]
}

# in the tile's own session: the earliest and latest late arrival of the rising clock at its registers
proc tile_register_arrivals {} {
  sta::worst_slack_cmd max
  set first ""
  set last ""
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [string match "* clk ^ (clock prop)*" [$path tag]] } {
        set arrival [sta::time_sta_ui [$path arrival]]
        if { $latest eq "" || $arrival > $latest } {
          set latest $arrival
        }
      }
    }
    $paths finish
    if { $latest eq "" } {
      continue
    }
    if { $first eq "" || $latest < $first } {
      set first $latest
    }
    if { $last eq "" || $latest > $last } {
      set last $latest
    }
    incr registers
  }
  return [list $first $last $registers]
}
