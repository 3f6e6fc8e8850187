set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {args} {
  puts $::figures [join $args " "]
  flush $::figures
}

proc stage {name} {
  puts "stage $name at [clock format [clock seconds] -format %T]"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# the tile instance that holds a pin, or top
proc region_of {name} {
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} { return $tile }
  }
  return top
}

# libraries, netlists and parasitics
stage read
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
set tiles $::env(FLAT_TILES)
foreach tile $tiles {
  if {[llength [get_cells -quiet [string map {[ \\[ ] \\]} $tile]]] != 1} { error "no instance $tile in the linked design" }
}

# the top's parasitics must be read first: a tile's, read after them, joins its port nets to the top's nets, while
# in the other order the top's nets replace the tile's and the driver of every tile output loses its wire
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# a driver without parasitics counts only where its net has a load; the tree builder's dummy loads drive nothing
set reader [open $out/annotation.rpt]
set section ""
set loaded 0
while {[gets $reader line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "cannot find the driver $name of annotation.rpt" }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr loaded }
}
close $reader
figure unannotated_loads $loaded

# constraints of the mode, with the tree built
# The port budgets count from the mean arrival at the top's own registers, as sign-off takes them with the
# tiles as views. The tiles' clock pins are cut while the constraints are read, since their registers are
# nearly three quarters of the design and would move the budgets' reference register into a tile.
stage constraints
set tile_clock_pins {}
foreach tile $tiles {
  lappend tile_clock_pins [get_pins [string map {[ \\[ ] \\]} $tile]/clk]
}
foreach pin $tile_clock_pins { set_disable_timing $pin }
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) { source $sdc }
foreach pin $tile_clock_pins { unset_disable_timing $pin }
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[region_of [get_full_name $pin]] ne "top"} { error "the port budgets of $key count from a tile's register" }
  figure budget_reference {*}[split $key ,]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack
stage slack
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  figure ${word}_wns [expr {abs($worst) > 1e-3 ? "none" : [ps $worst]}]
  figure ${word}_tns [ps [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 1 > $out/$word.rpt

  # worst endpoint of each tile and of the top's own logic, which shows the paths across the tile edges
  set worst_in {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set region [region_of $endpoint]
    if {[dict exists $worst_in $region]} continue
    set startpoint [get_full_name [get_property $path_end startpoint]]
    dict set worst_in $region 1
    figure ${word}_path $region [format %.1f [get_property $path_end slack]] [region_of $startpoint] $startpoint $endpoint
  }
}
check_setup -verbose > $out/check_setup.rpt

# clock arrival at every register, from the source edge that clocks it
proc active_edge {pin} {
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists ::active_edges($key)]} {
    set ::active_edges($key) ""
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} { set ::active_edges($key) [$arc from_edge_name] }
      }
    }
  }
  return $::active_edges($key)
}

proc latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      if {$kind eq "ideal"} { dict set found $clock ideal 1 }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      if {[dict exists $found $clock $side]} {
        set latency [expr {$side eq "min" ? min($latency, [dict get $found $clock $side]) : max($latency, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $latency
    }
    $paths finish
  }
  return $found
}

# the macros' clock pins are not registers of the tree
stage skew
set arrivals {}
set skipped 0
set ideal 0
set unclocked [open $out/unclocked.rpt w]
set stopped 0
foreach pin [all_registers -clock_pins] {
  if {![regexp $::env(FLAT_CELLS) [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set edge [active_edge $pin]
  if {$edge eq ""} {
    incr skipped
    continue
  }
  set name [get_full_name $pin]
  set found [latencies $pin $edge]
  if {![dict size $found]} {
    puts $unclocked $name
    incr stopped
  }
  dict for {clock sides} $found {
    if {[dict exists $sides ideal]} { incr ideal }
    if {![dict exists $sides min] || ![dict exists $sides max]} continue
    set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    dict lappend arrivals $clock [list [sta::time_sta_ui $middle] $name [region_of $name]]
  }
}
close $unclocked
figure registers_without_edge $skipped
figure registers_ideal $ideal
figure registers_unclocked $stopped

set skew_report [open $out/skew.rpt w]
dict for {clock entries} $arrivals {
  set groups [dict create flat $entries]
  foreach entry $entries { dict lappend groups [lindex $entry 2] $entry }
  dict for {group members} $groups {
    set sorted [lsort -real -index 0 $members]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [format %.1f [expr {$late - $early}]]
    figure skew $clock $group $skew [llength $members] [format %.1f $early] [format %.1f $late]
    puts $skew_report [format "%-6s %-16s %6d registers  skew %6.1f ps  earliest %6.1f %s  latest %6.1f %s" \
      $clock $group [llength $members] $skew $early $early_pin $late $late_pin]
  }
}
close $skew_report

stage slew

# slew at every pin of the clock network: buffers, gates, muxes, register and macro clock pins
set worst_slew {}
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  set region [expr {[region_of $name] eq "top" ? "top" : "tiles"}]
  foreach clock $clocks {
    set key [list [get_name $clock] $region]
    if {![dict exists $worst_slew $key] || $slew > [lindex [dict get $worst_slew $key] 0]} {
      dict set worst_slew $key [list $slew $name]
    }
  }
  lappend slews [list $slew $name]
}
set slew_report [open $out/clock_slew.rpt w]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 $::env(FLAT_PATHS)] {
  puts $slew_report [format "%7.1f ps  %s" {*}$entry]
}
close $slew_report
figure clock_network_pins [llength $slews]
dict for {key value} $worst_slew {
  figure clock_slew {*}$key [format %.1f [lindex $value 0]] [lindex $value 1]
}

# worst slack through each pin of every tile, by data edge at the pin, for the checks in FLAT_PIN_CHECKS
# (FLAT_PIN_SLACKS=1): the ECO's flat round compares them with what the tile's view gives at the same pin.
# A pin's slack is the least of its leaf loads' vertex slacks, since every path through the pin passes one
# of them and they have no other driver. An input pin's loads are inside the tile; an output pin's are the
# top's pins and output ports on its net and the leaf pins behind another tile's input pin there. A path
# search took about half a second a pin and edge at this size.
if {[info exists ::env(FLAT_PIN_SLACKS)] && $::env(FLAT_PIN_SLACKS) eq "1"} {
  stage pin_slacks

  # a bus bit's net is found by its plain name, a scalar's either way
  proc inner_net {name} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]] }
    if {[llength $net] != 1} { error "no net $name inside the tile for its pin" }
    return $net
  }

  proc leaf_loads {net} {
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} { lappend loads $load }
    }
    return $loads
  }

  proc outer_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return {} }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      if {[get_property $load is_hierarchical]} {
        lappend loads {*}[leaf_loads [inner_net [get_full_name $load]]]
      } else {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { lappend loads $port }
    }
    return $loads
  }

  set writer [open $out/pin_slacks.txt w]
  set written 0
  set written_outputs 0
  foreach tile $tiles {
    set cell [get_cells [string map {[ \\[ ] \\]} $tile]]
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set loads [leaf_loads [inner_net $name]]
      } elseif {$direction eq "output"} {
        set loads [outer_loads $pin]
      } else {
        continue
      }
      foreach {side word} {max setup min hold} {
        if {$word ni $::env(FLAT_PIN_CHECKS)} continue
        foreach rf {rise fall} {
          set worst ""
          foreach load $loads {
            set slack [get_property $load slack_${side}_$rf]
            if {![string is double -strict $slack]} {
              if {$slack in {INF -INF inf -inf}} continue
              error "cannot read the slack '$slack' of [get_full_name $load]"
            }
            if {abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
          }
          puts $writer "$name $word $rf [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
          incr written
          if {$direction eq "output"} { incr written_outputs }
        }
      }
    }
  }
  close $writer
  figure pin_slacks $written
  figure output_pin_slacks $written_outputs
}

figure done
close $figures
