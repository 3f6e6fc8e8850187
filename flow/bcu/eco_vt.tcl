# Last ECO round on the routed top, run by ORFS in the variant "eco_vt" from the flat round's final database:
# the last setup and hold misses of the extraction are mended by giving one cell of the path another
# threshold voltage. The flavours of a cell share their layout apart from the implant layers, so no cell
# moves and no wire changes; only the GDS is written again. A hold miss gets a slower flavour (SLVT to LVT,
# LVT to RVT) on a cell of its data path with setup slack to spare; a setup miss then gets a faster one (RVT
# to LVT, LVT to SLVT) on a cell of its data path with hold slack to spare, and a swap that takes a hold
# slack under its margin is undone. The round runs last because every routing round before it moves wires
# and so slack: on the rebuild of flow cd1690c, the first round's routing of every net read setup -2.5 ps at
# SS (u_scaler.m0[14] behind a hold cell of that round) and hold -2.5 ps (the output buffer's collar into
# its SRAM's write data), which no later round had mended.
#
# The worst slacks are read from a path search (the worst path of each group), not from the timer's running
# worst slack: after replace_cell between path searches the latter read -869.8 ps of setup on that database
# where every group's worst path read -2.52 ps, and swaps one by one without the searches kept -2.5 ps.
# Writes 6_1_fill.odb and .sdc, from which the stock final report and GDS follow.
utl::set_metrics_stage "eco_vt__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
# the flat round's check values at the tile input pins and clock-to-output delays at its output pins
# (eco_flat.tcl), so that paths into and out of the tiles are judged as the flat analysis times them; the
# file must be there, even if it moves nothing
if { ![file exists $::env(ECO_FLAT_CHECKS)] } {
  error "eco_vt.tcl: no flat check values at $::env(ECO_FLAT_CHECKS)"
}
source $::env(ECO_FLAT_CHECKS)
set handle [open $::env(ECO_FLAT_CHECKS)]
set text [read $handle]
close $handle
set flat_checks [llength [regexp -all -inline -line {^set_assigned_check} $text]]
set flat_delays [llength [regexp -all -inline -line {^set_assigned_delay} $text]]
utl::info FLW 996 "$flat_checks check values and $flat_delays clock-to-output delays from $::env(ECO_FLAT_CHECKS)"
# margins in ps: pin properties and path searches speak the library's unit, worst_slack_cmd seconds
# hold: the margin to reach and the setup slack a slowed cell must have; setup: the margin to reach and
# the hold slack a quickened cell must have
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set setup_target $::env(ECO_VT_SETUP_TARGET)
set hold_spare $::env(ECO_VT_HOLD_SPARE)
set slower {SL L L R}
set faster {R L L SL}

# the worst slack of a delay type over the worst path of every group, in seconds
proc worst_slack { delay } {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if { $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_report { tag } {
  utl::info FLW 990 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag [sta::time_sta_ui [worst_slack max]] [sta::time_sta_ui [worst_slack min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the cells of a path's data part, the startpoint's register included and the endpoint's left out
proc data_cells { path_end } {
  set end_inst [[$path_end pin] instance]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if { $inst eq "NULL" || $inst eq $end_inst } {
      continue
    }
    if { [lsearch -exact $cells $inst] < 0 } {
      lappend cells $inst
    }
    if { [get_property $pin is_register_clock] } {
      break
    }
  }
  return $cells
}

# the worst setup (max) or hold (min) slack over a cell's output pins, in ps
proc pin_slack { inst delay } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$delay]
    if { $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc setup_slack { inst } {
  return [pin_slack $inst max]
}

eco_report "start"
set swapped [dict create]
set left {}
for { set round 0 } { $round < 100 } { incr round } {
  set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -slack_max $hold_margin]
  if { [llength $ends] == 0 } {
    break
  }
  set path_end [lindex $ends 0]
  # the path object is not read after a swap: replace_cell rebuilds the graph that it points into
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set slack [$path_end slack]
  # the candidate with the most setup slack among the data path's cells that have a slower flavour
  set best ""
  set best_setup $setup_margin
  foreach inst [data_cells $path_end] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> base vt] } {
      continue
    }
    set target ${base}_ASAP7_75t_[dict get $slower $vt]
    if { [llength [get_lib_cells -quiet */$target]] == 0 } {
      continue
    }
    set inst_setup [setup_slack $inst]
    if { $inst_setup > $best_setup } {
      set best [list $inst $master $target]
      set best_setup $inst_setup
    }
  }
  if { $best eq "" } {
    utl::warn FLW 991 [format "%s at %.1f ps: no cell of its data path has a slower flavour and %.0f ps of setup slack" \
      $end_name [sta::time_sta_ui $slack] $setup_margin]
    lappend left $end_name
    # a path that cannot be mended stops the round: the next search would find it first again
    break
  }
  lassign $best inst master target
  replace_cell $inst $target
  dict set swapped [get_full_name $inst] $target
  set after [get_property $end_pin slack_min]
  utl::info FLW 992 [format "%s at %.1f ps: %s %s to %s (setup slack %.1f ps), now %.1f ps" \
    $end_name [sta::time_sta_ui $slack] [get_full_name $inst] $master $target \
    $best_setup $after]
}
eco_report "after the hold swaps"
if { [llength $left] } {
  error "hold misses left that no swap of flavour mends: $left"
}
if { [worst_slack min] < $hold_margin * 1e-12 } {
  error "hold still under its margin after [dict size $swapped] swaps"
}

# setup: the worst path under the target gets a faster flavour on the cell of its data path with the most
# hold slack, if that keeps hold_spare; the swap is undone if a hold slack through the cell falls under the
# hold margin, and the next candidate is tried
set quickened 0
set tried [dict create]
set setup_left {}
for { set round 0 } { $round < 200 } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $setup_target]
  if { [llength $ends] == 0 } {
    break
  }
  set path_end [lindex $ends 0]
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set slack [$path_end slack]
  set candidates {}
  foreach inst [data_cells $path_end] {
    set name [get_full_name $inst]
    if { [dict exists $swapped $name] || [dict exists $tried $name] } {
      continue
    }
    set master [get_property $inst ref_name]
    if { ![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base vt] } {
      continue
    }
    set target ${base}_ASAP7_75t_[dict get $faster $vt]
    if { [llength [get_lib_cells -quiet */$target]] == 0 } {
      continue
    }
    set inst_hold [pin_slack $inst min]
    if { $inst_hold > $hold_spare } {
      lappend candidates [list $inst_hold $inst $master $target]
    }
  }
  set done 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate inst_hold inst master target
    set name [get_full_name $inst]
    dict set tried $name 1
    replace_cell $inst $target
    if { [pin_slack $inst min] < $hold_margin } {
      replace_cell $inst $master
      continue
    }
    dict set swapped $name $target
    incr quickened
    set after [get_property $end_pin slack_max]
    utl::info FLW 994 [format "%s at %.1f ps: %s %s to %s (hold slack %.1f ps), now %.1f ps" \
      $end_name [sta::time_sta_ui $slack] $name $master $target $inst_hold $after]
    set done 1
    break
  }
  if { !$done } {
    utl::warn FLW 995 [format "%s at %.1f ps: no cell of its data path has a faster flavour that keeps %.0f ps of hold slack" \
      $end_name [sta::time_sta_ui $slack] $hold_spare]
    lappend setup_left $end_name
    break
  }
}
eco_report "after the setup swaps"
if { [llength $setup_left] } {
  error "setup misses left that no swap of flavour mends: $setup_left"
}
if { [worst_slack max] < $setup_target * 1e-12 } {
  error "setup still under its target after $quickened swaps"
}
if { [worst_slack min] < $hold_margin * 1e-12 } {
  error "the setup swaps took hold under its margin"
}
utl::info FLW 993 "[expr { [dict size $swapped] - $quickened }] cells given a slower flavour, $quickened a faster one; no cell moved, no wire changed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
