# leaves of the register tree: nets reached from the clock port through buffers alone, so neither a
# clock gate nor the tiles' branch, that drive flops
proc register_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set tiles 0
    foreach pin [$net getITerms] {
      if { [$pin getIoType] ne "INPUT" } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } elseif { [regexp {^(DFF|SDF)} $master] } {
        incr flops
      } elseif { [[$inst getMaster] isBlock] } {
        incr tiles
      }
    }
    if { $flops && !$tiles } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_net { pin nets } {
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [[[$net getFirstOutput] getInst] getLocation]
    set distance [expr { abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

source $::env(TOP_FLOW)/views.tcl
source $::env(TOP_FLOW)/clock_tree.tcl

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]

source $::env(BCU_ROOT)/flow/clock_root.tcl
place_clock_root $::env(CLOCK_BUFFER)
set clock_net [[$block findBTerm clk] getNet]

# tile clock drivers, on the sites that the floorplan kept free beside each tile's clk pin
set drivers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "bcu_tile" } {
    continue
  }
  set box {}
  foreach corner {x0 y0 x1 y1} {
    set property [odb::dbIntProperty_find $inst clock_driver_$corner]
    if { $property eq "NULL" } {
      utl::error FLW 958 "[$inst getName] has no site kept for its clock driver"
    }
    lappend box [$property getValue]
  }
  foreach blockage [$block getBlockages] {
    set kept [$blockage getBBox]
    if { [list [$kept xMin] [$kept yMin] [$kept xMax] [$kept yMax]] eq $box } {
      odb::dbBlockage_destroy $blockage
    }
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set name tile_clock_driver_[incr drivers]
  set driver [odb::dbInst_create $block $clock_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $output
  $driver setLocation [lindex $box 0] [lindex $box 1]
  $driver setPlacementStatus PLACED
}
utl::info FLW 959 "$drivers tile clock drivers placed"

# the tree's own pins over the slew target at the slow corner are split before balancing, so that balancing
# sees the delay that the split adds; the target leaves 15 ps of the constraints' 75 ps for routing
mend_tree_slew 60.0 clksplit_ placement

set ::balance_parasitics placement
set ::balance_prefix clkdelay_
source $::env(TOP_FLOW)/clock_balance.tcl

set leaves [register_leaves $clock_net]

# SRAM clock pins onto the leaf whose driver is nearest
foreach pin $::sram_clock_pins {
  set leaf [nearest_net $pin $leaves]
  $pin connect $leaf
  utl::info FLW 951 "[[$pin getInst] getName] clocked from [$leaf getName]"
}

# Registers, SRAMs and clock gates left far from their driver over the sink target at the slow corner are
# mended where they stand in the tree. A register or an SRAM moves to the leaf whose driver is nearest. A
# clock gate gets a buffer halfway along its wire, since on another leaf its branch would arrive a whole
# tree level late, and distance alone is no reason to move one, because the tree builder delays gated
# branches on purpose.
set clock_sink_slew 60.0
estimate_parasitics -placement
proc distance { pin net } {
  set box [$pin getBBox]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}
set mended 0
foreach sta_pin [get_pins -hierarchical *] {
  if { ![get_property $sta_pin is_clock] || [get_property $sta_pin direction] ne "input" } {
    continue
  }
  set slew [get_property $sta_pin slew_max]
  if { $slew <= $clock_sink_slew } {
    continue
  }
  set pin [sta::sta_to_db_pin $sta_pin]
  if { $pin eq "NULL" } {
    continue
  }
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] || $master eq "bcu_tile" } {
    continue
  }
  set net [$pin getNet]
  if { [string match ICG* $master] } {
    incr mended
    utl::info FLW 952 [format "%s at %.1f ps: clkmend_%d on its %.1f um from %s" [get_full_name $sta_pin] \
      $slew $mended [expr { [distance $pin $net] / 1000.0 }] [$net getName]]
    split_wire $pin clkmend_$mended [block_boxes $block]
    continue
  }
  set leaf [nearest_net $pin $leaves]
  if { $leaf eq $net || [distance $pin $leaf] >= [distance $pin $net] } {
    utl::warn FLW 955 [format "%s at %.1f ps: no nearer leaf" [get_full_name $sta_pin] $slew]
    continue
  }
  $pin disconnect
  $pin connect $leaf
  incr mended
  utl::info FLW 952 [format "%s at %.1f ps moved from %s (%.1f um) to %s (%.1f um)" [get_full_name $sta_pin] $slew \
    [$net getName] [expr { [distance $pin $net] / 1000.0 }] [$leaf getName] [expr { [distance $pin $leaf] / 1000.0 }]]
}
utl::info FLW 954 "$mended clock sinks over $clock_sink_slew ps mended"

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
