# Third ECO round on the routed top, run by ORFS in the variant "eco_skew" from the second round's final
# database: the top's registers that the tree reaches too early for the flat skew target get a buffer of
# their own on their leaf net, so that the clock reaches them later; only the new buffers and their nets are
# placed and routed. Writes 6_1_fill.odb and .sdc, from which the stock final report and GDS follow.
#
# The rebuild of the flow of cd1690c read 112.2 ps of flat skew at SS on its routed database (target 100 ps
# flat): the latest of the tiles' registers at 666.1 ps (tile[5]'s pin at 446.4 ps and 222.3 ps through the
# tile's own tree), and table 7's collar flops, the earliest of the top, from 553.8 ps; 69 clock pins of
# the top arrive before 570 ps, 227 before 580. The tree builder balances them on wire estimates, and the
# routed wires of that corner of the die came out shorter. Moving the early registers later, rather than the
# tiles earlier, leaves every tile's interface timing as it stands.
#
# Arrivals are the late arrivals of the rising clock at the slow corner, as the flow's stage report reads
# them; a tile's registers count at its clock pin's arrival plus the latest path of its tree, timed on the
# tile's netlist and SPEF (views.tcl). A register moves only if its hold slack on every input and its setup
# slack at its outputs keep their margins after the added delay; the delay is measured on wire estimates
# before and after the buffer, the slacks are the SPEF's.
utl::set_metrics_stage "eco_skew__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/views.tcl
set block [ord::get_db_block]
# in ps: the flat skew to reach at SS on this round's timing, under the 100 ps target against the
# difference between this estimate and the flat analysis; the slack each moved register keeps
set skew_target $::env(ECO_SKEW_TARGET)
set hold_margin $::env(ECO_SKEW_HOLD_MARGIN)
set setup_margin $::env(ECO_SKEW_SETUP_MARGIN)
# buffers by rising delay: a group takes the first whose delay covers its need, else the last
set buffer_cells $::env(ECO_SKEW_CELLS)

proc eco_report { tag } {
  utl::info FLW 970 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d over their capacitance limit" \
    $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# late arrival of the rising clk at a clock pin, in ps, the slowest corner's; "" when none
proc late_arrival { pin } {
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
  return $latest
}

# clock pins of the top's own registers (no clock gate, SRAM or tile) with their late arrival
proc register_arrivals {} {
  set found {}
  foreach pin [get_pins -hierarchical {*/CLK}] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if { [string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "bcu_tile" } {
      continue
    }
    set arrival [late_arrival $pin]
    if { $arrival ne "" } {
      lappend found [list [get_full_name $pin] $arrival]
    }
  }
  return $found
}

# the latest of the tiles' registers: each tile's clock pin plus its tree's latest path
proc latest_tile_register {} {
  set tree [tile_clock_tree $::env(TILE_VIEWS)/bcu_tile_slow.lib]
  set latest ""
  foreach cell [get_cells -hierarchical -filter "ref_name == bcu_tile" *] {
    set arrival [late_arrival [get_pins -of_objects $cell -filter "lib_pin_name == clk"]]
    if { $arrival eq "" } {
      error "eco_skew.tcl: no clock arrival at [get_full_name $cell]/clk"
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return [expr { $latest + [dict get $tree max] }]
}

# the worst hold slack over a register's data inputs and the worst setup slack at its outputs, in ps
proc register_slacks { pin_name } {
  set inst [get_cells -of_objects [get_pins $pin_name]]
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_clock] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      set slack [get_property $pin slack_min]
      if { $slack ne "" && $slack < $hold } {
        set hold $slack
      }
    } elseif { [get_property $pin direction] eq "output" } {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && $slack < $setup } {
        set setup $slack
      }
    }
  }
  return [list $hold $setup]
}

# arrivals on wire estimates from the placement, which the estimator keeps up to date as nets change
proc estimated_arrivals { pins } {
  # the path iterators read arrivals only once the timing is brought up to date
  sta::worst_slack_cmd max
  set found [dict create]
  foreach name $pins {
    set arrival [late_arrival [get_pins $name]]
    if { $arrival eq "" } {
      error "eco_skew.tcl: no clock arrival at $name on wire estimates"
    }
    dict set found $name $arrival
  }
  return $found
}

eco_report "start (SPEF)"
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
set registers [register_arrivals]
set latest_tile [latest_tile_register]
set latest [lindex [lsort -real -index 1 $registers] end 1]
if { $latest_tile > $latest } {
  set latest $latest_tile
}
set earliest [lindex [lsort -real -index 1 $registers] 0 1]
set threshold [expr { $latest - $skew_target }]
utl::info FLW 971 [format "top registers from %.1f ps, latest register %.1f ps (tiles' %.1f ps): skew %.1f ps, registers before %.1f ps move" \
  $earliest $latest $latest_tile [expr { $latest - $earliest }] $threshold]

# early registers by leaf net, with the slacks that the added delay takes from
set groups [dict create]
set arrival_of [dict create]
set slacks_of [dict create]
foreach entry $registers {
  lassign $entry name arrival
  if { $arrival >= $threshold } {
    continue
  }
  dict set arrival_of $name $arrival
  dict set slacks_of $name [register_slacks $name]
  dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}
utl::info FLW 972 "[dict size $arrival_of] registers on [dict size $groups] leaf nets before the threshold"

# wire estimates from the placement, the clock's on M5 as in the tree; a moved register's slack is its SPEF
# slack plus the change that the estimates give, so that a path between two moved registers loses nothing
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set before [estimated_arrivals [dict keys $arrival_of]]
eco_report "before the buffers (wire estimates)"
set est_before [dict create]
dict for {name arrival} $arrival_of {
  dict set est_before $name [register_slacks $name]
}
set added 0
set buffer_of [dict create]
dict for {net pins} $groups {
  set need [expr { $threshold - [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrival_of $pin }]] }]
  # the load pins' centre, where the buffer stands
  set xs {}
  set ys {}
  foreach name $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu }]
  set y [expr { double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu }]
  incr added
  # the buffer's name is the given one with a number appended: take it from what insert_buffer returns
  set made [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins [lmap name $pins { get_pins $name }] \
    -location [list $x $y] -buffer_name eco_skew_$added -net_name eco_skew_net_$added]
  if { [catch { $made getName } buffer] } {
    set buffer [get_full_name $made]
  }
  # the first cell whose delay covers the need, else the slowest
  foreach cell $buffer_cells {
    replace_cell [get_cells $buffer] $cell
    set after [estimated_arrivals $pins]
    set delay [tcl::mathfunc::min {*}[lmap pin $pins { expr { [dict get $after $pin] - [dict get $before $pin] } }]]
    if { $delay >= $need } {
      break
    }
  }
  dict set buffer_of $buffer $net
  utl::info FLW 974 [format "%s (%s) on %s: %d registers, need %.1f ps, %.1f ps added" $buffer \
    [get_property [get_cells $buffer] ref_name] $net [llength $pins] $need $delay]
}

# a moved register whose slacks fall under their margins goes back to its leaf net, until none does
set kept {}
for { set pass 1 } { $pass <= 10 } { incr pass } {
  sta::worst_slack_cmd max
  set back {}
  dict for {name arrival} $arrival_of {
    if { [lsearch -exact $kept $name] >= 0 } {
      continue
    }
    lassign [dict get $slacks_of $name] hold setup
    lassign [dict get $est_before $name] hold_before setup_before
    lassign [register_slacks $name] hold_after setup_after
    set hold [expr { $hold + $hold_after - $hold_before }]
    set setup [expr { $setup + $setup_after - $setup_before }]
    if { $hold < $hold_margin || $setup < $setup_margin } {
      lappend back $name
      utl::info FLW 973 [format "pass %d: %s back on its leaf net: hold %.1f ps, setup %.1f ps once moved" $pass $name $hold $setup]
    }
  }
  if { ![llength $back] } {
    break
  }
  foreach name $back {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    disconnect_pin $net $pin
    connect_pin [get_nets [dict get $buffer_of $buffer]] $pin
    lappend kept $name
  }
}
if { $pass > 10 } {
  error "eco_skew.tcl: registers still under their margins after 10 passes"
}
# a buffer left without a load is taken out again
dict for {buffer net} $buffer_of {
  set inst [$block findInst $buffer]
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
    }
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr added -1
    utl::info FLW 978 "$buffer taken out: no register left on it"
  }
}
set moved [expr { [dict size $arrival_of] - [llength $kept] }]
set after [estimated_arrivals [dict keys $arrival_of]]
set worst ""
dict for {name arrival} $arrival_of {
  set moved_to [expr { $arrival + [dict get $after $name] - [dict get $before $name] }]
  if { $worst eq "" || $moved_to < $worst } {
    set worst $moved_to
  }
}
if { $worst eq "" } {
  utl::info FLW 975 "0 buffers, 0 registers moved"
} else {
  utl::info FLW 975 [format "%d buffers, %d registers moved, %d left; earliest now about %.1f ps, skew about %.1f ps" \
    $added $moved [llength $kept] $worst [expr { $latest - min($worst, $threshold) }]]
}
eco_report "after the buffers (wire estimates)"
# a trial (ECO_TRIAL=1) stops here, having written nothing
if { [env_var_equals ECO_TRIAL 1] } {
  exit
}

# legalise the new buffers with a free site on each side, every other cell locked where it stands
remove_fillers
set new [dict create]
foreach inst [$block getInsts] {
  if { [string match eco_skew_* [$inst getName]] } {
    dict set new [$inst getName] $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [dict size $new] } {
  set_placement_padding -instances [lmap inst [dict values $new] { sta::find_instance [$inst getName] }] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a pin of a new buffer or of a register on its output, and every other net of each cell that
# such a net reaches, loses its wires, and so do the nets of the cells beside each buffer in its row: a pin
# whose neighbours keep their wires can be left without an access point (DRT-1231, as in the first round)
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
dict for {name inst} $new {
  foreach pin [$inst getITerms] {
    clear_net [$pin getNet]
  }
  foreach other [row_neighbours $block $inst] {
    foreach pin [$other getITerms] {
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
dict for {name inst} $reached {
  foreach pin [$inst getITerms] {
    clear_net [$pin getNet]
  }
}
set cleared [clear_wires]
utl::info FLW 976 "[dict size $new] buffers, [dict size $::eco_touched] nets touched, $cleared wires removed"

# guides for the nets without wires, then detailed routing, which keeps the wires that stand; a pin left
# without an access point clears its cell's nets and the routing runs again, and the round stops at the third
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
# a trial with ECO_TRIAL=2 stops here, before routing, having written nothing
if { [env_var_equals ECO_TRIAL 2] } {
  eco_report "trial, before routing"
  exit
}
if { [dict size $new] } {
  source $::env(FASTROUTE_TCL)
  # route_keeping_ndr and finish_routing
  source [file join [file dirname [info script]] eco_route_finish.tcl]
  set attempts 3
  for { set attempt 1 } { 1 } { incr attempt } {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_skew_congestion.rpt
    if { ![catch { route_keeping_ndr $block -output_drc $::env(REPORTS_DIR)/eco_skew_route_drc.rpt -verbose 1 } message] } {
      break
    }
    set name [last_unreachable_pin]
    if { ![string match *DRT-1231* $message] || $name eq "" } {
      error $message
    }
    if { $attempt >= $attempts } {
      error "ECO routing: a pin of $name has no access point after $attempt routing attempts; the round stops"
    }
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
    set locked {}
    foreach other [$block getInsts] {
      if { [$other getPlacementStatus] eq "PLACED" && $other ne $inst } {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    set_placement_padding -instances [list [sta::find_instance [$inst getName]]] -left 1 -right 1
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    foreach other [concat $neighbours [row_neighbours $block $inst]] {
      foreach pin [$other getITerms] {
        clear_net [$pin getNet]
      }
    }
    utl::warn FLW 979 "routing attempt $attempt: $message; [clear_wires] more wires removed around $name"
  }
  set violations [finish_routing $block $::env(REPORTS_DIR)/eco_skew_route_drc.rpt $::env(REPORTS_DIR)/eco_skew_congestion.rpt [detailed_route_num_drvs]]
  if { $violations > 0 } {
    orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO routing left $violations violations"
  }
} else {
  utl::info FLW 977 "no register before the threshold; the database is written unchanged"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
