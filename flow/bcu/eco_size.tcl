# Second ECO round on the routed top, run by ORFS in the variant "eco_size" from the first round's final
# database: every delay cell that the first round's slew repair took as a repeater, and every buffer whose
# output slew is over the target on the first round's extracted SPEF, gets a buffer of its Vt strong enough
# for the target, in place. Each tile input pin over its own limit less ECO_TILE_PIN_MARGIN on that SPEF
# gets a buffer beside it, or a larger driver, as in the first round (eco_tile_pins.tcl). Only the nets of
# these cells and their neighbours' are routed again.
#
# The first round repairs slew on wire estimates from the placement (the resizer's own slew calculation
# reads no SPEF), and its repeaters were then short of the routed wires: sign-off of that round read 13
# repeater outputs over 320 ps at SS (worst 410.5 ps, 24.8 fF against 23.04 fF), every one an HB1xp67 that
# the slew repair had taken as a buffer. Writes 6_1_fill.odb and .sdc, from which the stock final report and
# GDS follow.
#
# Choosing by slew alone was not enough: the round's routing of neighbouring nets lengthened two repeaters'
# wires that read under the target before it, and sign-off then read 324.6 ps and 323.5 ps on those two
# HB1xp67 outputs. A delay cell is no repeater at any slew, so every one that is not a hold cell (those are
# named hold*) is replaced, whatever it reads.
utl::set_metrics_stage "eco_size__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# the same design-wide limit as the first round
set_max_transition $::env(ECO_TILE_PIN_SLEW) [current_design]
# the target below the limit, against the difference between the flow's extraction and sign-off's
set target [expr { $::env(ECO_TILE_PIN_SLEW) - $::env(ECO_SIZE_SLEW_MARGIN) }]
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}

proc eco_report { tag } {
  utl::info FLW 980 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# output pins of buffers whose slew at the slow corner is over the target, and of delay cells that are not
# hold cells at any slew, worst first
proc slow_drivers { target } {
  set over {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(BUFx|HB)} $master] } {
      continue
    }
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set slew [get_property $pin slew_max]
    set repeater [expr { [string match HB* $master] && ![string match hold* [get_full_name $inst]] }]
    if { $slew > $target || $repeater } {
      lappend over [list [get_full_name $inst] $master $slew]
    }
  }
  return [lsort -real -decreasing -index 2 $over]
}

eco_report "start"
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
set sized [dict create]
foreach entry [slow_drivers $target] {
  lassign $entry name master slew
  # a delay cell taken as a repeater becomes the smallest buffer, then the ladder goes up
  if { [regexp {^HB[0-9]xp67_ASAP7_75t_(\w+)$} $master -> vt] } {
    set step -1
  } elseif { [regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size vt] && [lsearch $ladder $size] >= 0 } {
    set step [lsearch $ladder $size]
  } else {
    utl::warn FLW 981 [format "%s (%s) at %.1f ps: not on the buffer ladder, left" $name $master $slew]
    continue
  }
  set inst [get_cells $name]
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  while { $step < [llength $ladder] - 1 } {
    incr step
    replace_cell $inst [lindex $ladder $step]_ASAP7_75t_$vt
    if { [get_property $pin slew_max] <= $target } {
      break
    }
  }
  dict set sized $name [sta::sta_to_db_inst $inst]
  utl::info FLW 982 [format "%s: %s at %.1f ps, %s at %.1f ps" $name $master $slew \
    [get_property $inst ref_name] [get_property $pin slew_max]]
}
foreach entry [slow_drivers $target] {
  utl::warn FLW 983 [format "%s (%s) still at %.1f ps" {*}$entry]
}

# tile input pins near their limit on the first round's extraction, which no target above reaches
source [file join [file dirname [info script]] eco_tile_pins.tcl]
set tile_pins [mend_tile_pins eco_size_tilepin $::env(ECO_TILE_PIN_SLEW) $::env(ECO_TILE_PIN_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 986 989]
utl::info FLW 986 [format "%d tile input pins over their limit less %s ps: %d buffered, %d by a larger driver, %s" \
  [dict get $tile_pins over] $::env(ECO_TILE_PIN_MARGIN) [dict get $tile_pins buffers] [dict get $tile_pins drivers] \
  "[dict get $tile_pins shared] with another pin of their net; [dict get $tile_pins left] still over on the estimate"]
dict for {name inst} [dict get $tile_pins cells] {
  dict set sized $name $inst
}

eco_report "after sizing"
report_check_types -max_slew -max_capacitance -violators
# a stronger driver speeds its own path and loads the one before it a little more: a new miss stops here
if { [sta::worst_slack_cmd max] < min(0, $start_setup) || [sta::worst_slack_cmd min] < min(0, $start_hold) } {
  error "sizing the repeaters or mending the tile input pins made a new timing miss"
}
# a trial stops here, having written nothing
if { [env_var_equals ECO_TRIAL 1] } {
  exit
}

# legalise the resized and new cells with a free site on each side, every other cell locked where it stands
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [dict size $sized] } {
  set_placement_padding -instances [lmap inst [dict values $sized] { sta::find_instance [$inst getName] }] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net of a resized or new cell, and every net of each cell within 2 um of it in its row, is routed
# again. A macro beside a cell is left alone, since its pins carry whole buses
set touched [dict create]
proc touch { net } {
  upvar touched touched
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] $net
  }
}
dict for {name inst} $sized {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - 2000 && [$other_box xMin] <= [$box xMax] + 2000 } {
      foreach pin [$other getITerms] {
        touch [$pin getNet]
      }
    }
  }
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 985 "[dict size $sized] cells resized or added, [dict size $touched] nets touched, $cleared wires removed"

if { $cleared } {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_size_congestion.rpt
  # the clock tree's non-default rule stays off the nets that keep their wires while the router runs
  # (eco_route_finish.tcl); a few violations left after the router's last pass: the nets around them are
  # routed again
  source [file join [file dirname [info script]] eco_route_finish.tcl]
  route_keeping_ndr $block -output_drc $::env(REPORTS_DIR)/eco_size_route_drc.rpt -verbose 1
  set violations [finish_routing $block $::env(REPORTS_DIR)/eco_size_route_drc.rpt $::env(REPORTS_DIR)/eco_size_congestion.rpt [detailed_route_num_drvs]]
  if { $violations > 0 } {
    orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO routing left $violations violations"
  }
} else {
  utl::info FLW 984 "no driver over the target; the database is written unchanged"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
