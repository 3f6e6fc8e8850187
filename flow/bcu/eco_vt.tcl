# Third ECO round on the routed top, run by ORFS in the variant "eco_vt" from the second round's final
# database: a hold miss that the second round's routing left is mended by giving one cell of its data path a
# slower threshold voltage (SLVT to LVT, LVT to RVT). The flavours of a cell share their layout apart from
# the implant layers, so no cell moves and no wire changes; only the GDS is written again.
#
# The second round routed the nets of 26 resized repeaters and of their row neighbours again, and the
# extraction of that database read hold -0.3 ps at SS on one scan input (a table collar's mismatch flag
# into the next scan input behind a hold cell), where it read +0.1 ps before. Writes 6_1_fill.odb and .sdc,
# from which the stock final report and GDS follow.
utl::set_metrics_stage "eco_vt__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
# margins in ps: pin properties and path searches speak the library's unit, worst_slack_cmd seconds
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set slower {SL L L R}

proc eco_report { tag } {
  utl::info FLW 990 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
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

# the slowest setup slack over a cell's output pins
proc setup_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

eco_report "start"
set start_setup [sta::worst_slack_cmd max]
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
eco_report "after the swaps"
if { [llength $left] } {
  error "hold misses left that no swap of flavour mends: $left"
}
if { [sta::worst_slack_cmd min] < $hold_margin * 1e-12 } {
  error "hold still under its margin after [dict size $swapped] swaps"
}
# a slower cell on another path through it: a new setup miss stops here
if { [sta::worst_slack_cmd max] < min(0, $start_setup) } {
  error "the swaps made a new setup miss"
}
utl::info FLW 993 "[dict size $swapped] cells given a slower flavour; no cell moved, no wire changed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
