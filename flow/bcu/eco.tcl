utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# base variant's extraction; nets that the ECO makes are timed without wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the library's limit is set on the design, where it reaches every pin whose view gives none; the tiles'
# input pins keep the lower limit of their own view
set_max_transition $::env(ECO_TILE_PIN_SLEW) [current_design]

proc eco_report { tag } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag $setup $hold $slews $caps]
}

# clock pins over the limit at the slow corner, worst first. The tiles' clock pins are left out, since
# each ends a delay chain that balances the tile's latency at that pin's slew
proc clock_pin_slews { limit } {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if { ![get_property $pin is_clock] || [get_property $pin direction] ne "input" } {
      continue
    }
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# master, place and pin nets of every cell
proc snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      lappend pins [[$pin getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $cells
}

proc changed { start inst what } {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    return 1
  }
  lassign [dict get $start $name] master location pins
  switch $what {
    master { return [expr { $master ne [[$inst getMaster] getName] }] }
    place { return [expr { $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] }] }
    pins {
      set now {}
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        lappend now [[$pin getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
      }
      return [expr { $pins ne $now }]
    }
  }
}

set start [snapshot $block]
eco_report "start"
remove_fillers

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# tile input pins near their limit, on the SPEF, since placement estimates read the long wires into them
# too fast
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] eco_tile_pins.tcl]
set tile_pins [mend_tile_pins eco_tilepin $::env(ECO_TILE_PIN_SLEW) $::env(ECO_TILE_PIN_MARGIN) $setup_margin $hold_margin 971 972]
utl::info FLW 971 [format "%d tile input pins over their limit less %s ps: %d buffered, %d by a larger driver, %s" \
  [dict get $tile_pins over] $::env(ECO_TILE_PIN_MARGIN) [dict get $tile_pins buffers] [dict get $tile_pins drivers] \
  "[dict get $tile_pins shared] with another pin of their net; [dict get $tile_pins left] still over on the estimate"]
eco_report "after the tile input pins"

# first slew repair, on the SPEF, without the delay cells, which the slew repairs took as repeaters; hold
# repair needs them back
set delay_repeaters HB*xp67_ASAP7_75t_*
set_dont_use $delay_repeaters
repair_design -verbose
unset_dont_use $delay_repeaters

# an empty incremental session fills the global router's net tables, which its callback reads on every
# resize. Setup is mended by sizing and Vt swaps only, since buffering and pin swaps crash or find no usable
# route on routed nets (RSZ-0074)
global_route -start_incremental
global_route -end_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell ahead of their pin, the shortest
# that meets the margin. Endpoints are collected by name first, since a path found before an edit points at
# timing graph edges that the edit replaces
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set mended 0
for { set round 1 } { $round <= 3 } { incr round } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if { [get_property $end direction] eq "input" } {
      lappend ends [get_full_name $end]
    } else {
      utl::warn FLW 970 [format "hold endpoint %s (%s) is left to the report" [get_full_name $end] [get_property $end direction]]
    }
  }
  if { ![llength $ends] } {
    break
  }
  foreach name [lsort -unique $ends] {
    set end [get_pins $name]
    set placed 0
    foreach cell $delay_cells {
      set hold [get_property $end slack_min]
      set setup [get_property $end slack_max]
      if { $hold >= $hold_margin } {
        set placed 1
        break
      }
      incr mended
      set pin [sta::sta_to_db_pin $end]
      set location [[$pin getInst] getLocation]
      insert_buffer -buffer_cell $cell -load_pins [list $end] \
        -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
        -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
      if { [get_property $end slack_max] < $setup_margin } {
        utl::warn FLW 967 [format "%s: a %s costs setup (%.1f ps), kept" $name $cell [get_property $end slack_max]]
      }
      if { [get_property $end slack_min] >= $hold_margin } {
        set placed 1
        break
      }
    }
    utl::info FLW 968 [format "hold endpoint %s: %.1f ps after delay cells" $name [get_property $end slack_min]]
  }
}
eco_report "after timing repair"

# clock pins over the slew target are mended after the timing repair, which crashed on an edited clock net
# with the SPEF read. Pins move through the timer, so that the old net's parasitics are dropped
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]] } {
    lappend leaves $net
  }
}
set clock_mends 0
foreach entry [clock_pin_slews $::env(ECO_CLOCK_PIN_SLEW)] {
  lassign $entry name slew
  set sta_pin [get_pins $name]
  set pin [sta::sta_to_db_pin $sta_pin]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy

  # a clock gate gets a buffer halfway along its wire, since on a leaf its branch would arrive a tree
  # level late
  if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
    incr clock_mends
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [list $sta_pin] \
      -location [list [expr { ($x + $dx) / 2000.0 }] [expr { ($y + $dy) / 2000.0 }]] \
      -buffer_name eco_clkmend_$clock_mends -net_name eco_clkmend_net_$clock_mends
    utl::info FLW 963 [format "clock pin %s at %.1f ps: a buffer halfway along its %.1f um from %s" \
      $name $slew [expr { (abs($x - $dx) + abs($y - $dy)) / 1000.0 }] [$net getName]]
    continue
  }

  # registers and SRAMs to the leaf with the nearest driver
  set best ""
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  disconnect_pin [get_nets -of_objects $sta_pin] $sta_pin
  connect_pin [get_nets [$best getName]] $sta_pin
  utl::info FLW 963 [format "clock pin %s at %.1f ps: from %s to %s, whose driver is %.1f um away" \
    $name $slew [$net getName] [$best getName] [expr { $best_distance / 1000.0 }]]
}
foreach entry [clock_pin_slews $::env(ECO_CLOCK_PIN_SLEW)] {
  utl::warn FLW 966 [format "clock pin %s still at %.1f ps" {*}$entry]
}
eco_report "after the clock pins"

# slew, capacitance and fanout on placement estimates, since the resizer's slew calculation reads no SPEF
# (EST-0027); clock wires on M5 as in the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
eco_report "placement estimates"

# again without the delay cells
set_dont_use $delay_repeaters
repair_design -slew_margin 5 -verbose
unset_dont_use $delay_repeaters
eco_report "after slew repair, placement estimates"

# legalise with every other cell locked. A moving cell keeps a free site on each side, since a new cell
# abutting a routed one can leave that cell's pin without an access point (DRT-1231)
proc legalise { block moving } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst [dict values $moving] { sta::find_instance [$inst getName] }] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# cells within 2 um in the same row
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

set moving [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [changed $start $inst master] } {
    dict set moving [$inst getName] $inst
  }
}
utl::info FLW 964 "[dict size $moving] new or resized cells to legalise"
legalise $block $moving

# every net of a new, resized, moved or reconnected cell is cleared, and so is every other net of each cell
# that such a net reaches, because a pin boxed in by its neighbours' standing wires can be left without an
# access point (DRT-1231)
proc clear_net { net } {
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set ::eco_touched [$net getName] $net
  }
}
proc clear_wires {} {
  set cleared 0
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
set ::eco_touched [dict create]
foreach inst [$block getInsts] {
  # a macro's pins carry whole buses, so of a tile or SRAM only the old and new nets of a reconnected pin
  # are cleared (a buffer at a tile input pin reconnects it)
  if { [[$inst getMaster] isBlock] } {
    set before [lindex [dict get $start [$inst getName]] 2]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      set old [dict get $before [[$pin getMTerm] getName]]
      if { $old ne [expr { $net eq "NULL" ? "" : [$net getName] }] } {
        clear_net $net
        if { $old ne "" } {
          clear_net [$block findNet $old]
        }
      }
    }
    continue
  }
  if { [changed $start $inst place] || [changed $start $inst pins] } {
    foreach pin [$inst getITerms] {
      clear_net [$pin getNet]
    }
  }
}
set reached [dict create]
dict for {name net} $::eco_touched {
  foreach pin [$net getITerms] {
    dict set reached [[$pin getInst] getName] [$pin getInst]
  }
}

# clock nets stay out of this second ring, since none of their pins changed and the tree keeps the wires
# that its skew was measured on; so do the macros
dict for {name inst} $reached {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [$net getSigType] ne "CLOCK" } {
      clear_net $net
    }
  }
}
set cleared [clear_wires]
utl::info FLW 965 "[dict size $::eco_touched] nets touched by the ECO or beside it, $cleared wires removed"

# a trial stops here, before routing, having written nothing
if { [env_var_equals ECO_TRIAL 1] } {
  eco_report "trial, before routing"
  exit
}

# the cell named by the last DRT-1231 in this run's newest log, since the error carries only its code
proc last_unreachable_pin {} {
  set newest ""
  set time 0
  foreach file [glob -nocomplain $::env(LOG_DIR)/*.log] {
    if { [file mtime $file] >= $time } {
      set time [file mtime $file]
      set newest $file
    }
  }
  if { $newest eq "" } {
    return ""
  }
  set handle [open $newest]
  set text [read $handle]
  close $handle
  set name ""
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
    set name $pin
  }
  return $name
}

# only the cleared nets are routed, among the wires that stand. route_keeping_ndr takes the clock tree's
# non-default rule off the nets that keep their wires while the router runs, because a router in a session
# that loads a routed database measures the rule's spacing from those nets' pins to the supply rails
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_route_finish.tcl]

# a pin without an access point moves its cell to a site with room and clears its old and new neighbours'
# nets; the round stops at the third such pin
set attempts 3
for { set attempt 1 } { 1 } { incr attempt } {
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  if { ![catch { route_keeping_ndr $block -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 } message] } {
    break
  }
  set name [last_unreachable_pin]
  if { ![string match *DRT-1231* $message] || $name eq "" } {
    error $message
  }
  if { $attempt >= $attempts } {
    error "ECO routing: a pin of $name has no access point after $attempt routing attempts; the round stops"
  }

  # the router's message keeps the database's escapes (u_config.s_log\[1\]...)
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if { $inst eq "NULL" } {
    error "$message (no cell $name)"
  }
  set neighbours [row_neighbours $block $inst]
  legalise $block [dict create [$inst getName] $inst]
  lassign [$inst getLocation] x y
  utl::info FLW 973 [format "%s at (%.3f, %.3f) after legalising it with room on both sides" $name [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  foreach other [concat $neighbours [row_neighbours $block $inst]] {
    foreach pin [$other getITerms] {
      clear_net [$pin getNet]
    }
  }
  utl::warn FLW 969 "routing attempt $attempt: $message; [clear_wires] more wires removed around $name"
}

# eco_finish.tcl routes again around a few markers in a session of its own; more than ECO_FINISH_MAX stop
# the round here
set violations [detailed_route_num_drvs]
set most [expr { [env_var_exists_and_non_empty ECO_FINISH_MAX] ? $::env(ECO_FINISH_MAX) : 20 }]
if { $violations > $most } {
  orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "ECO routing left $violations violations"
}
if { [file exists $::env(REPORTS_DIR)/eco_route_drc.rpt] } {
  file copy -force $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/eco_routed_drc.rpt
} elseif { $violations == 0 } {
  close [open $::env(RESULTS_DIR)/eco_routed_drc.rpt w]
} else {
  error "the router counted $violations violations and wrote no report"
}
set handle [open $::env(RESULTS_DIR)/eco_routed_drvs.txt w]
puts $handle $violations
close $handle
utl::info FLW 983 "routed with $violations violations; database eco_routed.odb"
orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
