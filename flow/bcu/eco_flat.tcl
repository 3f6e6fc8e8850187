# Fourth ECO round on the routed top, run by ORFS in the variant "eco_flat" from the skew round's final
# database. The tile's views are characterised at an ideal edge on the tile's clock pin and without the
# on-chip variation derates, so they can be more lenient than the flat analysis (hold -9.0 ps flat into tile
# 2 at FF where the views read +2.1 ps). Views written at the top's clock-pin slew would change the views
# that the top was built on, so the views are corrected in this session instead. Where a view's slack through
# a tile pin is above the worst flat slack (scripts/flat_timing.py --pin-slacks, by check, data edge and
# corner), the difference is taken off through the pin's check value at an input (set_assigned_check) or the
# clock-to-output delay at an output (set_assigned_delay), and the same commands go to flat_checks.tcl for
# the last round. Then every tile input pin under ECO_FLAT_HOLD_MARGIN, and every hold endpoint under it whose
# path starts at a tile output pin, gets up to three delay cells of ECO_FLAT_CELLS in front of it if setup
# keeps ECO_FLAT_SETUP_MARGIN. Delays are judged on wire estimates, and only the new cells and their nets are
# placed and routed. Writes 6_1_fill.odb and .sdc.
utl::set_metrics_stage "eco_flat__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# margins in ps, the unit of path searches and pin properties (worst_slack_cmd and a path end's slack
# speak seconds)
set hold_margin $::env(ECO_FLAT_HOLD_MARGIN)
set setup_margin $::env(ECO_FLAT_SETUP_MARGIN)
# delay cells by rising delay
set delay_cells $::env(ECO_FLAT_CELLS)
# the flat analysis's corners by the flow's names
set corner_of {SS slow FF fast}
# a pin's check value is raised only where its flat slack is under this many ps: above it neither this
# round's delay cells nor the last round's flavours can bring the pin near its margin, and each raise costs
# path searches on the whole top
set flat_window 50

proc eco_report { tag } {
  utl::info FLW 960 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# a pin by its plain name (which finds a bus bit), else with its brackets escaped
proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { [llength $pin] != 1 } {
    error "eco_flat.tcl: no single pin $name in the design"
  }
  return $pin
}

# the worst path through a pin by check, data edge and corner: slack and check value in ps, the endpoint
# and the startpoint
proc view_path { pin check rf corner } {
  set ends [find_timing_paths -path_delay [dict get {hold min setup max} $check] -${rf}_through $pin \
    -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    return {}
  }
  set path_end [lindex $ends 0]
  return [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end margin]] [$path_end pin] \
    [get_property $path_end startpoint]]
}

# a tile's clock-to-output delay by data edge, corner and side (min or max), in ps
proc arc_delay { clock_pin pin rf corner side } {
  set delays {}
  foreach edge [get_timing_edges -from $clock_pin -to $pin] {
    foreach arc [$edge timing_arcs] {
      if { [$arc to_edge_name] eq $rf } {
        lappend delays [sta::time_sta_ui [$edge arc_delay $arc [sta::find_scene $corner] $side]]
      }
    }
  }
  if { [llength $delays] != 1 } {
    error "eco_flat.tcl: [llength $delays] $rf arcs from [get_full_name $clock_pin] to [get_full_name $pin]"
  }
  return [lindex $delays 0]
}

# the flat figures
set flat [dict create]
set read_slacks 0
set reader [open $::env(ECO_FLAT_PINS)]
while { [gets $reader line] >= 0 } {
  if { [llength $line] != 5 || [lindex $line 1] ni {setup hold} || [lindex $line 2] ni {rise fall}
       || ![dict exists $corner_of [lindex $line 3]] } {
    error "eco_flat.tcl: cannot read '$line' in $::env(ECO_FLAT_PINS)"
  }
  lassign $line name check rf corner slack
  if { $slack ne "none" } {
    if { ![string is double -strict $slack] } {
      error "eco_flat.tcl: cannot read '$line' in $::env(ECO_FLAT_PINS)"
    }
    incr read_slacks
    if { $slack < $flat_window } {
      dict set flat $name [list $check $rf [dict get $corner_of $corner]] $slack
    }
  }
}
close $reader
if { !$read_slacks } {
  error "eco_flat.tcl: no pin slack in $::env(ECO_FLAT_PINS)"
}
utl::info FLW 968 "$read_slacks flat slacks read, [dict size $flat] pins with one under $flat_window ps"

eco_report "start (SPEF)"
# where the view is above the flat slack, an input pin's check value is raised by the difference and an
# output pin's clock-to-output delay is moved by it (down for hold, up for setup)
set checks [open $::env(RESULTS_DIR)/flat_checks.tcl w]
puts $checks "# generated by flow/bcu/eco_flat.tcl: tile pins' check values and clock-to-output delays moved to the flat analysis's slack"
puts $checks {proc flat_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { [llength $pin] != 1 } {
    error "flat_checks.tcl: no single pin $name in the design"
  }
  return $pin
}}
set largest 0
set largest_at ""
set assigned_value [dict create]
set assigned_delay [dict create]
set unstarted {}
dict for {name entries} $flat {
  set pin [find_pin $name]
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set output [expr { [get_property $pin direction] eq "output" }]
  dict for {key flat_slack} $entries {
    lassign $key check rf corner
    set found [view_path $pin $check $rf $corner]
    if { ![llength $found] } {
      continue
    }
    lassign $found view_slack value end_pin start_pin
    set difference [expr { $view_slack - $flat_slack }]
    if { $difference <= 0 || (!$output && $end_pin ne $pin) } {
      continue
    }
    if { $output && $start_pin ne $pin } {
      lappend unstarted "$name $check $rf $corner"
      continue
    }
    # plain names in braces, as find_pin reads them
    if { $output } {
      set side [dict get {hold min setup max} $check]
      set moved [format %.2f [expr { [arc_delay $clock_pin $pin $rf $corner $side] + ($check eq "hold" ? -$difference : $difference) }]]
      puts $checks [format "set_assigned_delay -cell -%s -%s -corner %s -from \[flat_pin {%s}\] -to \[flat_pin {%s}\] %s" \
        $side $rf $corner [get_full_name $clock_pin] [get_full_name $pin] $moved]
      set_assigned_delay -cell -$side -$rf -corner $corner -from $clock_pin -to $pin $moved
      dict set assigned_delay [list $name $side $rf $corner] [list [get_full_name $clock_pin] $moved]
    } else {
      set raised [format %.2f [expr { $value + $difference }]]
      puts $checks [format "set_assigned_check -%s -%s -corner %s -clock rise -from \[flat_pin {%s}\] -to \[flat_pin {%s}\] %s" \
        $check $rf $corner [get_full_name $clock_pin] [get_full_name $pin] $raised]
      set_assigned_check -$check -$rf -corner $corner -clock rise -from $clock_pin -to $pin $raised
      dict set assigned_value [list $name $check $rf $corner] $raised
    }
    if { $difference > $largest } {
      set largest $difference
      set largest_at "$name $check $rf $corner"
    }
  }
}
close $checks
utl::info FLW 961 [format "%d check values and %d clock-to-output delays moved to the flat slack, by up to %.1f ps (%s)" \
  [dict size $assigned_value] [dict size $assigned_delay] $largest $largest_at]
# a view path through an output pin that starts elsewhere goes through the tile from an input pin, which no
# clock-to-output delay corrects
if { [llength $unstarted] } {
  utl::warn FLW 989 "[llength $unstarted] output pins whose lenient view path does not start at the pin, left as they are: $unstarted"
}
eco_report "with the flat checks (SPEF)"

# an assigned value must hold at its pin: the timer's check value and arc delay are read back
proc check_assigned {} {
  dict for {key raised} $::assigned_value {
    lassign $key name check rf corner
    set found [view_path [find_pin $name] $check $rf $corner]
    if { ![llength $found] || abs([lindex $found 1] - $raised) > 0.05 } {
      error "eco_flat.tcl: the check value at $name ($check $rf $corner) reads [lindex $found 1], assigned $raised"
    }
  }
  dict for {key value} $::assigned_delay {
    lassign $key name side rf corner
    lassign $value clock_name moved
    set delay [arc_delay [find_pin $clock_name] [find_pin $name] $rf $corner $side]
    if { abs($delay - $moved) > 0.05 } {
      error "eco_flat.tcl: the clock-to-output delay at $name ($side $rf $corner) reads [format %.2f $delay], assigned $moved"
    }
  }
}
check_assigned

# tile input pins and endpoints of paths from tile output pins under the hold margin, with their setup
# slack; any other hold miss is left to the last round
proc tile_pin { pin direction } {
  if { [$pin is_top_level_port] } {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr { [get_property $cell ref_name] eq "bcu_tile" && [get_property $pin direction] eq $direction }]
}
proc pin_slacks { pin } {
  set hold 1e30
  set setup 1e30
  foreach corner $::env(CORNERS) {
    foreach rf {rise fall} {
      set found [view_path $pin hold $rf $corner]
      if { [llength $found] && [lindex $found 0] < $hold } {
        set hold [lindex $found 0]
      }
      set found [view_path $pin setup $rf $corner]
      if { [llength $found] && [lindex $found 0] < $setup } {
        set setup [lindex $found 0]
      }
    }
  }
  return [list $hold $setup]
}
# the endpoints first: a later path search frees the path ends of this one
set short [dict create]
set inputs 0
set others 0
set endpoints [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin] { list [$path_end pin] [get_property $path_end startpoint] }]
foreach entry $endpoints {
  lassign $entry pin start_pin
  if { [tile_pin $pin input] } {
    dict set short [get_full_name $pin] {}
    incr inputs
  } elseif { [tile_pin $start_pin output] && ![$pin is_top_level_port] } {
    dict set short [get_full_name $pin] {}
  } else {
    incr others
  }
}
dict for {name slacks} $short {
  dict set short $name [pin_slacks [find_pin $name]]
}
utl::info FLW 962 [format "%d tile input pins and %d endpoints of tile output pins under the hold margin of %s ps; %d other endpoints left to the last round" \
  $inputs [expr { [dict size $short] - $inputs }] $hold_margin $others]

# delay cells in front of a pin, the first of delay_cells whose delay covers the need and up to three in a
# row, judged on wire estimates; true if the pin then keeps both margins
proc pad_pin { name hold setup } {
  global added delay_cells hold_margin setup_margin block dbu
  set pin [find_pin $name]
  lassign [pin_slacks $pin] est_hold est_setup
  set chain {}
  set ok 0
  for { set stage 1 } { $stage <= 3 && !$ok } { incr stage } {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr added
    set made [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_flat_$added -net_name eco_flat_net_$added]
    if { [catch { $made getName } buffer] } {
      set buffer [get_full_name $made]
    }
    lappend chain $buffer
    foreach cell $delay_cells {
      replace_cell [get_cells $buffer] $cell
      lassign [pin_slacks $pin] after_hold after_setup
      set new_hold [expr { $hold + $after_hold - $est_hold }]
      set new_setup [expr { $setup + $after_setup - $est_setup }]
      if { $new_hold >= $hold_margin } {
        set ok 1
        break
      }
    }
  }
  set cells [lmap buffer $chain { get_property [get_cells $buffer] ref_name }]
  if { !$ok || $new_setup < $setup_margin } {
    utl::warn FLW 963 [format "%s: hold %.1f ps, setup %.1f ps; with %s hold %.1f ps, setup %.1f ps: not mended" \
      $name $hold $setup $cells $new_hold $new_setup]
    return 0
  }
  utl::info FLW 964 [format "%s: hold %.1f ps, setup %.1f ps; with %s (%s) hold %.1f ps, setup %.1f ps" \
    $name $hold $setup $chain $cells $new_hold $new_setup]
  return 1
}

# a delay cell at each such pin
set added 0
set mended {}
set left {}
if { [dict size $short] } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  dict for {name slacks} $short {
    if { [pad_pin $name {*}$slacks] } {
      lappend mended $name
    } else {
      lappend left $name
    }
  }
  check_assigned
  eco_report "after the delay cells (wire estimates)"
}
if { [llength $left] } {
  error "eco_flat.tcl: [llength $left] pins that no delay cell mends within the setup margin: $left"
}
utl::info FLW 965 "$added delay cells on [llength $mended] pins"

# legalise the new cells with a free site on each side, every other cell locked where it stands; clear and
# route their nets and their row neighbours' as the skew round does
remove_fillers
set new [dict create]
foreach inst [$block getInsts] {
  if { [string match eco_flat_* [$inst getName]] } {
    dict set new [$inst getName] $inst
  }
}
if { [dict size $new] } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst [dict values $new] { sta::find_instance [$inst getName] }] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  proc row_neighbours { block inst } {
    set box [$inst getBBox]
    set found {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if { [$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - 2000 && [$other_box xMin] <= [$box xMax] + 2000 } {
        lappend found $other
      }
    }
    return $found
  }
  proc clear_net { net } {
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set ::eco_touched [$net getName] $net
    }
  }
  set ::eco_touched [dict create]
  dict for {name inst} $new {
    foreach pin [$inst getITerms] {
      clear_net [$pin getNet]
    }
    foreach other [row_neighbours $block $inst] {
      if { [[$other getMaster] getType] eq "BLOCK" } {
        continue
      }
      foreach pin [$other getITerms] {
        clear_net [$pin getNet]
      }
    }
  }
  set cleared 0
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 966 "[dict size $new] cells, [dict size $::eco_touched] nets touched, $cleared wires removed"

  source $::env(FASTROUTE_TCL)
  # route_keeping_ndr and finish_routing
  source [file join [file dirname [info script]] eco_route_finish.tcl]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_flat_congestion.rpt
  route_keeping_ndr $block -output_drc $::env(REPORTS_DIR)/eco_flat_route_drc.rpt -verbose 1
  set violations [finish_routing $block $::env(REPORTS_DIR)/eco_flat_route_drc.rpt $::env(REPORTS_DIR)/eco_flat_congestion.rpt [detailed_route_num_drvs]]
  if { $violations > 0 } {
    orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO routing left $violations violations"
  }
} else {
  utl::info FLW 967 "no pin to pad under the hold margin; the database is written unchanged"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
