# Fourth ECO round on the routed top, run by ORFS in the variant "eco_flat" from the skew round's final
# database: paths into the tiles are judged as the flat analysis times them, and the tile input pins whose
# flat hold slack is under its margin get a delay cell in front of them. Writes 6_1_fill.odb and .sdc, from
# which the stock final report and GDS follow, and flat_checks.tcl, which the last round reads too.
#
# Why: the tile's timing views hold one setup and one hold value a pin, which write_timing_model
# characterises at an ideal clock edge on the tile's clock pin and without the constraints' on-chip
# variation derates (it ignores set_timing_derate: a late derate of 2.0 left the fast view unchanged). At
# the top, tile 2's clock pin sees 154.5 ps of clock slew at FF, and the flat analysis (both netlists, the
# tile's SPEF in each instance) read hold -9.0 ps at FF into tile 2 where the views read +2.1 ps; at its
# worst pin the view's hold value is about 20 ps under what the flat path asks. Views written at the top's
# clock-pin slew would change the views that the top is built on, and no view carries the derates.
#
# How: the flat analysis of this round's input (scripts/flat_timing.py --pin-slacks, on the round's netlist
# and SPEF and the tile's) gives the worst slack through every tile input pin, by check, data edge and
# corner. Where the view's slack at a pin is above the flat one, the pin's check value in this session is
# raised by the difference (set_assigned_check), so that the view's slack equals the flat slack there; the
# same assignments go to flat_checks.tcl. A tile pin whose hold slack is then under ECO_FLAT_HOLD_MARGIN
# gets a delay cell at the pin (the first of ECO_FLAT_CELLS whose delay covers the need, up to three in a
# row), if its setup slack, judged the same way, keeps ECO_FLAT_SETUP_MARGIN. Delays are measured on wire
# estimates before and after the cell and added to the SPEF's slack, as in the skew round. Only the new
# cells and their nets are placed and routed.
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
proc view_path { pin check rf corner } {
  set ends [find_timing_paths -path_delay [dict get {hold min setup max} $check] -${rf}_through $pin \
    -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    return {}
  }
  set path_end [lindex $ends 0]
  return [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end margin]] [$path_end pin]]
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
# where the view is above the flat slack, the pin's check value is raised by the difference
set checks [open $::env(RESULTS_DIR)/flat_checks.tcl w]
puts $checks "# generated by flow/bcu/eco_flat.tcl: tile input pins' check values raised to the flat analysis's slack"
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
set assigned 0
set largest 0
set largest_at ""
set assigned_value [dict create]
dict for {name entries} $flat {
  set pin [find_pin $name]
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  dict for {key flat_slack} $entries {
    lassign $key check rf corner
    set found [view_path $pin $check $rf $corner]
    if { ![llength $found] } {
      continue
    }
    lassign $found view_slack value end_pin
    set difference [expr { $view_slack - $flat_slack }]
    if { $difference <= 0 || $end_pin ne $pin } {
      continue
    }
    set raised [format %.2f [expr { $value + $difference }]]
    # plain names in braces, as find_pin reads them
    puts $checks [format "set_assigned_check -%s -%s -corner %s -clock rise -from \[flat_pin {%s}\] -to \[flat_pin {%s}\] %s" \
      $check $rf $corner [get_full_name $clock_pin] [get_full_name $pin] $raised]
    set_assigned_check -$check -$rf -corner $corner -clock rise -from $clock_pin -to $pin $raised
    dict set assigned_value [list $name $check $rf $corner] $raised
    incr assigned
    if { $difference > $largest } {
      set largest $difference
      set largest_at "$name $check $rf $corner"
    }
  }
}
close $checks
utl::info FLW 961 [format "%d check values raised to the flat slack, by up to %.1f ps (%s)" $assigned $largest $largest_at]
eco_report "with the flat checks (SPEF)"

# an assigned value must hold at its pin: the timer's check value is read back
proc check_assigned {} {
  dict for {key raised} $::assigned_value {
    lassign $key name check rf corner
    set found [view_path [find_pin $name] $check $rf $corner]
    if { ![llength $found] || abs([lindex $found 1] - $raised) > 0.05 } {
      error "eco_flat.tcl: the check value at $name ($check $rf $corner) reads [lindex $found 1], assigned $raised"
    }
  }
}
check_assigned

# tile input pins under the hold margin, with their setup slack; any other hold miss is left to the last round
proc tile_pin { pin } {
  set cell [get_cells -of_objects $pin]
  return [expr { [get_property $cell ref_name] eq "bcu_tile" && [get_property $pin direction] eq "input" }]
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
set others 0
set endpoints [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin] { $path_end pin }]
foreach pin $endpoints {
  if { [tile_pin $pin] } {
    dict set short [get_full_name $pin] {}
  } else {
    incr others
  }
}
dict for {name slacks} $short {
  dict set short $name [pin_slacks [find_pin $name]]
}
utl::info FLW 962 "[dict size $short] tile input pins under the hold margin of $hold_margin ps; $others other endpoints left to the last round"

# a delay cell at each such pin, judged on wire estimates
set added 0
set mended {}
set left {}
if { [dict size $short] } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  dict for {name slacks} $short {
    lassign $slacks hold setup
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
      lappend left $name
      continue
    }
    lappend mended $name
    utl::info FLW 964 [format "%s: hold %.1f ps, setup %.1f ps; with %s (%s) hold %.1f ps, setup %.1f ps" \
      $name $hold $setup $chain $cells $new_hold $new_setup]
  }
  check_assigned
  eco_report "after the delay cells (wire estimates)"
}
if { [llength $left] } {
  error "eco_flat.tcl: [llength $left] tile input pins that no delay cell mends within the setup margin: $left"
}
utl::info FLW 965 "$added delay cells on [llength $mended] tile input pins"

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
  utl::info FLW 967 "no tile input pin under the hold margin; the database is written unchanged"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
