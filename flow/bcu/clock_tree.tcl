# parasitics of the tree as it stands. Nets made since the last global route have no route, and the
# global route's estimate leaves them without wire, so the new buffers are legalised and every net routed
# again first; the placement estimate ahead of it empties the estimator's set of changed nets (EST-0104)
proc tree_parasitics { parasitics } {
  if { $parasitics eq "global_routing" } {
    detailed_placement
    global_route
    estimate_parasitics -placement
  }
  estimate_parasitics -$parasitics
}

# a buffer halfway along the wire from the net's driver to one pin
proc split_wire { pin name } {
  set net [$pin getNet]
  set block [$net getBlock]
  set box [$pin getBBox]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 4 + $x / 2 }] [expr { ([$box yMin] + [$box yMax]) / 4 + $y / 2 }]
  $buffer setPlacementStatus PLACED
}

# buffers of the tree whose input slew at the slow corner is over the limit get a buffer halfway along their
# wire, a few passes since one split may not be enough
proc mend_tree_slew { limit prefix parasitics } {
  set split 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    tree_parasitics $parasitics
    # is_clock marks only the library's clock pins, so the tree's buffers are found by the clocks reaching them
    set over {}
    set buffers 0
    foreach sta_pin [get_pins -hierarchical */A] {
      if { ![llength [get_property $sta_pin clocks]] } {
        continue
      }
      set pin [sta::sta_to_db_pin $sta_pin]
      if { $pin eq "NULL" || ![string match BUF* [[[$pin getInst] getMaster] getName]] } {
        continue
      }
      incr buffers
      # a buffer on the port's net has no driver cell to split from
      if { [get_property $sta_pin slew_max] > $limit && [[$pin getNet] getFirstOutput] ne "NULL" } {
        lappend over $pin
      }
    }
    if { !$buffers } {
      utl::error FLW 964 "no clock buffer found in the tree"
    }
    if { ![llength $over] } {
      break
    }
    foreach pin $over {
      utl::info FLW 965 [format "%s at %.1f ps" [$pin getName] [get_property [sta::find_pin [$pin getName]] slew_max]]
      split_wire $pin $prefix[incr split]
    }
  }
  utl::info FLW 960 "$split buffers halfway along tree wires over $limit ps"
}
