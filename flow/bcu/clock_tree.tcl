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

# hardened tiles and SRAMs block every routing layer of the top, so a tree wire between two points on either
# side of one runs round it
proc block_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc inside { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 }]
}

# a horizontal or vertical segment through a box's inside
proc crosses { xa ya xb yb box } {
  lassign $box x0 y0 x1 y1
  if { $ya == $yb } {
    return [expr { $ya > $y0 && $ya < $y1 && max($xa, $xb) > $x0 && min($xa, $xb) < $x1 }]
  }
  return [expr { $xa > $x0 && $xa < $x1 && max($ya, $yb) > $y0 && min($ya, $yb) < $y1 }]
}

# wire length from a to b: Manhattan, plus the way round each box that both L-shaped routes cross, which
# happens only where the two ends lie on opposite sides of it
proc route_length { xa ya xb yb boxes } {
  set length [expr { abs($xa - $xb) + abs($ya - $yb) }]
  foreach box $boxes {
    set blocked 1
    foreach {xc yc} [list $xb $ya $xa $yb] {
      if { ![crosses $xa $ya $xc $yc $box] && ![crosses $xc $yc $xb $yb $box] } {
        set blocked 0
      }
    }
    if { !$blocked } {
      continue
    }
    lassign $box x0 y0 x1 y1
    if { min($ya, $yb) <= $y0 && max($ya, $yb) >= $y1 } {
      set length [expr { $length + 2 * max(0, min(min($xa, $xb) - $x0, $x1 - max($xa, $xb))) }]
    } elseif { min($xa, $xb) <= $x0 && max($xa, $xb) >= $x1 } {
      set length [expr { $length + 2 * max(0, min(min($ya, $yb) - $y0, $y1 - max($ya, $yb))) }]
    }
  }
  return $length
}

# a point out of every box, pushed on past each box that it lands in
proc clear_point { x y dx dy boxes room } {
  for { set step 0 } { $step < 4 } { incr step } {
    set hit ""
    foreach box $boxes {
      if { [inside $x $y $box] } {
        set hit $box
        break
      }
    }
    if { $hit eq "" } {
      return [list $x $y]
    }
    if { $dx == 0 && $dy == 0 } {
      return {}
    }
    lassign $hit x0 y0 x1 y1
    set x [expr { $dx < 0 ? $x0 - $room : ($dx > 0 ? $x1 + $room : $x) }]
    set y [expr { $dy < 0 ? $y0 - $room : ($dy > 0 ? $y1 + $room : $y) }]
  }
  return {}
}

# the split point: halfway along the straight line when that is clear, else beside the box in the way, on
# the side that leaves the longer half of the route shortest. Legalising a point inside a tile moved it to
# the tile's near edge, where the split did not shorten the route round the tile
proc split_point { xa ya xb yb boxes } {
  set xm [expr { ($xa + $xb) / 2 }]
  set ym [expr { ($ya + $yb) / 2 }]
  # the rows' 2 um halo and a site's room
  set room [expr { 3 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set candidates [list [clear_point $xm $ym 0 0 $boxes $room]]
  foreach box $boxes {
    if { ![inside $xm $ym $box] && [route_length $xa $ya $xb $yb [list $box]] == abs($xa - $xb) + abs($ya - $yb) } {
      continue
    }
    lassign $box x0 y0 x1 y1
    set xc [expr { max($x0, min($x1, $xm)) }]
    set yc [expr { max($y0, min($y1, $ym)) }]
    lappend candidates [clear_point [expr { $x0 - $room }] $yc -1 0 $boxes $room] \
      [clear_point [expr { $x1 + $room }] $yc 1 0 $boxes $room] \
      [clear_point $xc [expr { $y0 - $room }] 0 -1 $boxes $room] \
      [clear_point $xc [expr { $y1 + $room }] 0 1 $boxes $room]
  }
  set best {}
  foreach point $candidates {
    if { ![llength $point] } {
      continue
    }
    lassign $point x y
    set longer [expr { max([route_length $xa $ya $x $y $boxes], [route_length $x $y $xb $yb $boxes]) }]
    if { ![llength $best] || $longer < [lindex $best 2] } {
      set best [list $x $y $longer]
    }
  }
  return $best
}

# a buffer at the split point of the wire from the net's driver to one pin
proc split_wire { pin name boxes } {
  set net [$pin getNet]
  set block [$net getBlock]
  set box [$pin getBBox]
  set driver [[$net getFirstOutput] getBBox]
  set xa [expr { ([$driver xMin] + [$driver xMax]) / 2 }]
  set ya [expr { ([$driver yMin] + [$driver yMax]) / 2 }]
  set xb [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set yb [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set point [split_point $xa $ya $xb $yb $boxes]
  if { ![llength $point] } {
    utl::error FLW 966 "no clear split point between [[[$net getFirstOutput] getInst] getName] and [[$pin getInst] getName]"
  }
  lassign $point x y longer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 967 [format "%s at (%.1f, %.1f) um, %.1f um of route from it to the farther end (%.1f in all)" \
    $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($longer) / $dbu }] \
    [expr { double([route_length $xa $ya $xb $yb $boxes]) / $dbu }]]
}

# buffers of the tree whose input slew at the slow corner is over the limit get a buffer halfway along their
# wire, a few passes since one split may not be enough
proc mend_tree_slew { limit prefix parasitics } {
  set boxes [block_boxes [ord::get_db_block]]
  set split 0
  set passes 3
  for { set pass 1 } { 1 } { incr pass } {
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

    # the last estimate only reports, so that no split goes unmeasured
    if { $pass > $passes } {
      foreach pin $over {
        utl::warn FLW 968 [format "%s still at %.1f ps after %d passes" [$pin getName] \
          [get_property [sta::find_pin [$pin getName]] slew_max] $passes]
      }
      break
    }
    foreach pin $over {
      utl::info FLW 965 [format "%s at %.1f ps" [$pin getName] [get_property [sta::find_pin [$pin getName]] slew_max]]
      split_wire $pin $prefix[incr split] $boxes
    }
  }
  utl::info FLW 960 "$split buffers split tree wires over $limit ps"
}
