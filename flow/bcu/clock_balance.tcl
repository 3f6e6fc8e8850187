# Each branch of the tree whose sinks all arrive early is delayed towards the target arrival by buffers ahead
# of its net, as near the root as its sinks allow. The tree builder lays out its H-tree by wire length and
# balances only the tiles' branch against the registers, so leaves among the staggered tables and along the
# die's edges come out too far apart for the flat skew limit. The target is the latest sink, or the latest
# tile's middle register if that is later, since the tiles hold most of the registers and their tree cannot
# be shortened from the top. A tile is a sink at its clock driver's input, and its delay goes ahead of the
# driver. The caller sets the parasitics (placement or global_routing) and the new buffers' name prefix.
set ::balance_corner slow

# one BUFx12 driving the next, at the slow corner
set balance_step 24.0

# late arrival of the rising core clock at a pin, at the slow corner, in ps
proc late_arrival { pin } {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $::balance_corner } {
      set arrival [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

tree_parasitics $::balance_parasitics
sta::worst_slack_cmd max
set tile_tree [tile_clock_tree $::env(TILE_VIEWS)/bcu_tile_slow.lib]
set tile_insertion [expr { ([dict get $tile_tree min] + [dict get $tile_tree max]) / 2 }]

# every net of the tree from the port down through buffers and clock gates, with its children and the
# arrival at its own sinks; a tile counts at its pin's arrival plus the middle of its measured insertion
proc tree_arrivals { root } {
  set ::order {}
  set ::children [dict create]
  set ::sinks [dict create]
  set ::tiles [dict create]
  set ::gates [dict create]
  set ::latest_sink ""
  set ::latest_arrival ""
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend ::order $net
    dict set ::children $net {}
    dict set ::sinks $net {}
    foreach pin [$net getITerms] {
      if { [$pin getIoType] ne "INPUT" } {
        continue
      }
      set master [[$pin getInst] getMaster]
      set name [$master getName]
      set output ""
      if { [string match tile_clock_driver_* [[$pin getInst] getName]] } {
        set tile_pin ""
        foreach load [[[[$pin getInst] findITerm Y] getNet] getITerms] {
          if { [$load getIoType] eq "INPUT" } {
            set tile_pin $load
          }
        }
        set arrival [late_arrival [sta::find_pin [$tile_pin getName]]]
        if { $arrival eq "" } {
          utl::error FLW 961 "no clock arrival at [$tile_pin getName]"
        }
        set arrival [expr { $arrival + $::tile_insertion }]
        dict lappend ::tiles $net [list $pin $arrival]
        dict lappend ::sinks $net $arrival
        continue
      }
      if { [string match BUF* $name] } {
        set output [[[$pin getInst] findITerm Y] getNet]
      } elseif { [string match ICG* $name] } {
        set output [[[$pin getInst] findITerm GCLK] getNet]
        if { $output ne "NULL" } {
          dict set ::gates $output $pin
        }
      }
      if { $output ne "" } {
        if { $output ne "NULL" } {
          dict lappend ::children $net $output
          lappend queue $output
        }
        continue
      }
      set arrival [late_arrival [sta::find_pin [$pin getName]]]
      if { $arrival eq "" } {
        continue
      }
      if { $name eq "bcu_tile" } {
        set arrival [expr { $arrival + $::tile_insertion }]
        dict lappend ::tiles $net [list $pin $arrival]
      }
      dict lappend ::sinks $net $arrival
      if { $::latest_arrival eq "" || $arrival > $::latest_arrival } {
        set ::latest_sink [$pin getName]
        set ::latest_arrival $arrival
      }
    }
  }

  # latest arrival in each net's subtree
  set ::latest [dict create]
  foreach net [lreverse $::order] {
    set value ""
    foreach arrival [dict get $::sinks $net] {
      if { $value eq "" || $arrival > $value } {
        set value $arrival
      }
    }
    foreach child [dict get $::children $net] {
      set arrival [dict get $::latest $child]
      if { $arrival ne "" && ($value eq "" || $arrival > $value) } {
        set value $arrival
      }
    }
    dict set ::latest $net $value
  }

  set ::latest_tile ""
  dict for {net values} $::tiles {
    foreach tile $values {
      set arrival [lindex $tile 1]
      if { $::latest_tile eq "" || $arrival > $::latest_tile } {
        set ::latest_tile $arrival
      }
    }
  }
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set ::tile_insertion $tile_insertion
tree_arrivals $root

# A gated branch that ends later than the latest tile would set the whole tree's target, so its clock gate
# hangs higher in the tree, on the nearest net upstream whose driver is early enough by the branch's excess.
# The balancing below then delays it as any other branch.
set hoisted 0
dict for {gated pin} $::gates {
  set excess [expr { [dict get $::latest $gated] - $::latest_tile }]
  if { $::latest_tile eq "" || [dict get $::latest $gated] eq "" || $excess <= $balance_step } {
    continue
  }
  set arrival [late_arrival [sta::find_pin [$pin getName]]]
  set net [$pin getNet]
  set chosen ""
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
    set upstream [late_arrival [sta::find_pin [$input getName]]]
    if { $upstream eq "" } {
      break
    }
    set chosen $net
    if { $arrival - $upstream >= $excess - $balance_step / 2 } {
      break
    }
  }
  if { $chosen ne "" && $chosen ne [$pin getNet] } {
    utl::info FLW 962 [format "%s: branch %.1f ps after the latest tile, clock gate moved from %s to %s" \
      [$pin getName] $excess [[$pin getNet] getName] [$chosen getName]]
    $pin disconnect
    $pin connect $chosen
    incr hoisted
  }
}
if { $hoisted } {
  tree_parasitics $::balance_parasitics
  sta::worst_slack_cmd max
  tree_arrivals $root
}
set order $::order
set children $::children
set sinks $::sinks
set tiles $::tiles
set latest_tile $::latest_tile
set latest_sink $::latest_sink

# target: the latest sink, or the latest tile if that is later
set arrivals {}
dict for {net values} $sinks {
  lappend arrivals {*}$values
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals end]
if { $latest_tile ne "" && $latest_tile > $target } {
  set target $latest_tile
}

# the delay that each net's whole subtree can take, from the leaves up
set need [dict create]
foreach net [lreverse $order] {
  set least ""
  foreach arrival [dict get $sinks $net] {
    set slack [expr { $target - $arrival }]
    if { $least eq "" || $slack < $least } {
      set least $slack
    }
  }
  foreach child [dict get $children $net] {
    set slack [dict get $need $child]
    if { $slack ne "" && ($least eq "" || $slack < $least) } {
      set least $slack
    }
  }
  dict set need $net $least
}

# a buffer right after the net's driver, which takes over all of the net's loads
proc delay_net { net master name } {
  set block [$net getBlock]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      $pin disconnect
      $pin connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# a buffer that drives the pin alone
proc delay_pin { pin master name } {
  set block [[$pin getInst] getBlock]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# buffers ahead of each net for what its ancestors have not already added, and ahead of each tile
# for what its net has not
set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
set added [dict create $root 0.0]
set buffers 0
foreach net $order {
  set above [dict get $added $net]
  set stages 0
  if { $net ne $root && [dict get $need $net] ne "" } {
    set stages [expr { max(0, int(round(([dict get $need $net] - $above) / $balance_step))) }]
  }
  for { set stage 0 } { $stage < $stages } { incr stage } {
    delay_net $net $master $::balance_prefix[incr buffers]
  }
  set above [expr { $above + $stages * $balance_step }]
  foreach child [dict get $children $net] {
    dict set added $child $above
  }
  if { [dict exists $tiles $net] } {
    foreach tile [dict get $tiles $net] {
      lassign $tile pin arrival
      set stages [expr { max(0, int(round(($target - $arrival - $above) / $balance_step))) }]
      for { set stage 0 } { $stage < $stages } { incr stage } {
        delay_pin $pin $master $::balance_prefix[incr buffers]
      }
    }
  }
}
utl::info FLW 953 [format "clock arrival %.1f to %.1f ps at the slow corner (latest %s), latest tile %.1f ps, target %.1f ps, %d delay buffers" \
  [lindex $arrivals 0] [lindex $arrivals end] $latest_sink $latest_tile $target $buffers]
