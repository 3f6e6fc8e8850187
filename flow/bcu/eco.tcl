# ECO on the routed top, run by ORFS in the variant "eco" from the base variant's final database:
# the tiles' input pins held to the library's slew limit, setup by sizing, hold by delay cells, then the
# clock pins over the slew target, slew and load.
# Only new and changed cells move; the nets whose pins changed lose their wires and are routed again,
# the rest of the routing stays. Writes eco_routed.odb with the router's markers; eco_finish.tcl then routes
# again around a few markers, places the fillers and writes 6_1_fill.odb and .sdc, from which the stock final
# report and GDS follow.
#
# Parasitics: setup and hold are repaired on the base variant's extracted SPEF at each corner, where the
# nets that the ECO creates are timed without wires. The slew repair reads wire estimates from the
# placement instead, since the resizer's own slew calculation reads no SPEF (EST-0027); the final report
# extracts every net again.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the tiles' input pins carry no slew limit in the tile's view, so the base flow left long top wires into
# them unbuffered: 204 tile pins read over 320 ps at SS on the second rebuild, up to 630 ps behind a BUFx3
# (200 ps of wire), and flat timing of that rebuild failed on one of them (u_sequencer.west_first into tile
# 0, -45.9 ps, where the tile's input cells took the slew that its view does not show). The library's own
# limit, set on the design, applies to every pin that has none, and the slew repair below meets it
set_max_transition $::env(ECO_TILE_PIN_SLEW) [current_design]

# margins in ps against what the extraction of the new wires takes back
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# clock pin slew at the slow corner above which a pin moves to the nearest leaf of the tree; sign-off
# holds clock pins to 60 ps at the typical corner
set clock_pin_slew $::env(ECO_CLOCK_PIN_SLEW)
# delay cells for the hold endpoints that repair_timing leaves, shortest first
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc eco_report { tag } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag $setup $hold $slews $caps]
}

# clock input pins of registers, SRAMs and clock gates whose slew at the slow corner is over the limit,
# worst first. The tiles' clock pins are left out: each hangs at the end of its own delay chain, balanced
# to the tile's latency timed at that pin's slew, and moving one to a leaf of the register tree cost 94 ps
# of setup and 117 ps of hold in a trial on the second rebuild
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

# each cell as it stands: master, place and the net on each pin, so that new and changed cells are found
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

# a first slew repair, on the SPEF for the nets that it times and without wires for those that it builds;
# in the trials, repair_timing crashed in the global router's callbacks (signal 11 in addDirtyNet, from
# swapMaster) unless this ran first, as in the first round
repair_design -verbose

# setup by sizing and Vt swaps, then hold by delay cells. The other moves need global routes of the nets
# that they change: without a global route in the session, buffering and pin swaps crashed (signal 11 in
# GlobalRouter::getPinGridPositions and addDirtyNet), and with one, routed nets had no usable route
# (RSZ-0074, "found route to 1 pins, expected 5")
# the global router's net tables, which its callback reads on every resize: on the rebuild of flow cd1690c,
# whose slew repair above had nothing to do and so never opened a global-route session, repair_timing
# crashed at its first resize (signal 11 in GRouteDbCbk::instItermsDirty, from swapMaster). An empty
# incremental session fills them; no net is routed by it
global_route -start_incremental
global_route -end_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell just ahead of their pin, the
# shortest that meets the margin without a setup miss there
set mended 0
# the endpoints by name first: a path found before an edit points at timing graph edges that the edit
# replaces (an assertion in the timer stopped a trial)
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

# clock pins over the slew target, on the SPEF and after the timing repair (with the SPEF read, repair_timing
# crashed on an edited clock net: signal 11 in a trial). A register or an SRAM moves to the leaf net whose
# driver is nearest; a clock gate, whose branch below would arrive a tree level late on a leaf, gets a
# buffer of its own halfway along its wire. Connections go through the timer, which drops the old net's
# parasitics; a change in the database alone left them pointing at the moved pin.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]] } {
    lappend leaves $net
  }
}
set clock_mends 0
foreach entry [clock_pin_slews $clock_pin_slew] {
  lassign $entry name slew
  set sta_pin [get_pins $name]
  set pin [sta::sta_to_db_pin $sta_pin]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
    incr clock_mends
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [list $sta_pin] \
      -location [list [expr { ($x + $dx) / 2000.0 }] [expr { ($y + $dy) / 2000.0 }]] \
      -buffer_name eco_clkmend_$clock_mends -net_name eco_clkmend_net_$clock_mends
    utl::info FLW 963 [format "clock pin %s at %.1f ps: a buffer halfway along its %.1f um from %s" \
      $name $slew [expr { (abs($x - $dx) + abs($y - $dy)) / 1000.0 }] [$net getName]]
    continue
  }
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
foreach entry [clock_pin_slews $clock_pin_slew] {
  utl::warn FLW 966 [format "clock pin %s still at %.1f ps" {*}$entry]
}
eco_report "after the clock pins"

# slew, capacitance and fanout on wire estimates from the placement, the clock's on M5 as in the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
eco_report "placement estimates"

repair_design -slew_margin 5 -verbose
eco_report "after slew repair, placement estimates"

# legalise: cells that are neither new nor resized stay where they are. The moving cells keep a site
# free on each side, since a new cell abutting a routed one left the latter's pin without an access point
# (DRT-1231 on u_config.s_log[1]/SE in two runs on the rebuilt top)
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
# the cell and those beside it in its row, within 2 um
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

# every net on a pin of a new, resized, moved or reconnected cell loses its wires, and so does every other
# net of each cell that such a net reaches: a pin whose neighbours keep their wires can be left without an
# access point (DRT-1231 stopped the first ECO round 80 minutes into routing, on a scan input of a
# register whose input net alone was routed again)
proc clear_net { net } {
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set ::eco_touched [$net getName] $net
  }
}
set ::eco_touched [dict create]
foreach inst [$block getInsts] {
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
# clock nets are left out of this second ring: their pins do not change, and once cleared among standing
# wires the router could not route them again (the clean rebuild's first round: 308 violations left after
# 64 passes, 246 of them a clock net against a supply rail on M1 and M2, around the scaler's clock gates)
dict for {name inst} $reached {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [$net getSigType] ne "CLOCK" } {
      clear_net $net
    }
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
set cleared [clear_wires]
utl::info FLW 965 "[dict size $::eco_touched] nets touched by the ECO or beside it, $cleared wires removed"

# a trial stops here, before the hour of routing, having written nothing
if { [env_var_equals ECO_TRIAL 1] } {
  eco_report "trial, before routing"
  exit
}

# guides for the nets without wires, then detailed routing, which keeps the wires that stand; a pin left
# without an access point clears its cell's nets and the routing runs again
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
source $::env(FASTROUTE_TCL)
# every wire but the supplies', for the last attempt: the router then routes all signal and clock nets
# again from fresh guides, as in the base flow
proc clear_all_wires { block } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
set attempt 0
set attempts 3
if { [env_var_equals ECO_FULL_ROUTE 1] } {
  utl::info FLW 971 "ECO_FULL_ROUTE: [clear_all_wires $block] wires removed, every net is routed again"
  set attempt [expr { $attempts - 1 }]
}
while { 1 } {
  incr attempt
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 } message] } {
    break
  }
  # the error carries only its code; the pin is in the log that this run writes
  set name [last_unreachable_pin]
  if { $attempt >= $attempts || ![string match *DRT-1231* $message] || $name eq "" } {
    error $message
  }
  if { $attempt == $attempts - 1 } {
    # a second pin without access point: the signal nets are routed again from the guides
    utl::warn FLW 972 "routing attempt $attempt: $message at $name; [clear_all_wires $block] wires removed, every net is routed again"
    continue
  }
  # the database keeps the escapes of the router's message (u_config.s_log\[1\]...)
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if { $inst eq "NULL" } {
    error "$message (no cell $name)"
  }
  # the cell moves to a site with room on both sides, and every net of its old and new neighbours is
  # routed again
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
# the routed database is written with the router's markers beside it; the finishing stage (eco_finish.tcl)
# routes again around a few markers and places the fillers, so that a change there does not route the die
# again. More than ECO_FINISH_MAX markers stop the round here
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
