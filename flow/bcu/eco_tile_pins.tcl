# limit and slew at the slow corner of every pin of a net, as the timer's own slew check reads them
proc net_slew_checks { net } {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes slow -net $net -max_count 100000 -digits 3
  set text [sta::redirect_string_end]
  set checks [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)$} $line -> pin limit slew] } {
      dict set checks $pin [list $limit $slew]
    }
  }
  return $checks
}

proc pin_slew { pin } {
  set name [get_full_name $pin]
  set checks [net_slew_checks [get_nets -of_objects $pin]]
  if { ![dict exists $checks $name] } {
    error "the timer's slew check names no $name"
  }
  return [lindex [dict get $checks $name] 1]
}

# data input pins of the macros with a slew limit of their own, below the one set on the design (the tiles'
# inputs; the SRAMs' have none), whose slew is over that limit less the margin: {pin limit slew}, worst
# first. A tile's clock pin is left out, since it ends the delay chain that balances the tile's latency
proc tile_pins_over { design_limit margin } {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && ![get_property $pin is_clock] } {
        dict lappend pins [get_full_name $net] [get_full_name $pin]
      }
    }
  }
  set over {}
  set limited 0
  dict for {net names} $pins {
    set checks [net_slew_checks [get_nets $net]]
    foreach name $names {
      if { ![dict exists $checks $name] } {
        error "the timer's slew check of net $net names no $name"
      }
      lassign [dict get $checks $name] limit slew
      if { $limit < $design_limit } {
        incr limited
      }
      if { $limit < $design_limit && $slew > $limit - $margin } {
        lappend over [list $name $limit $slew [expr { $slew - $limit }]]
      }
    }
  }
  # a tile view without its input limits would pass every pin
  if { $limited == 0 } {
    error "no macro input pin has a slew limit below the design's $design_limit ps"
  }
  return [lmap entry [lsort -real -decreasing -index 3 $over] { lrange $entry 0 2 }]
}

proc drive_resistance { cell port } {
  return [get_property [lindex [get_lib_pins $cell/$port] 0] drive_resistance]
}

# cells of one family and threshold voltage that the flow may use, as {cell drive_resistance}, weakest first
proc cells_by_strength { family vt port } {
  set found [dict create]
  foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [dict exists $found $name] || ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] } {
      continue
    }
    set usable 1
    if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set usable 0
        }
      }
    }
    if { $usable } {
      dict set found $name [drive_resistance $name $port]
    }
  }
  return [lsort -real -decreasing -index 1 [lmap {name resistance} $found { list $name $resistance }]]
}

# setup slack that the pin would have behind the buffer, from a trial copy of the buffer hung on the net as
# one more load. The pin itself is not moved for the trial: moving it off a net read from SPEF drops its
# node from the net's parasitics, and putting it back leaves it without its wire for the rest of the session.
# The trial's input has no wire either, so it is given the pin's own slew
proc buffered_slack { pin buffer trial_name } {
  set slack [get_property $pin slack_max]
  if { $slack == Inf } {
    return $slack
  }
  set net [get_nets -of_objects $pin]
  set trial [make_instance $trial_name $buffer]
  set input [get_pins -of_objects $trial -filter "direction == input"]
  set output [get_pins -of_objects $trial -filter "direction == output"]
  connect_pin $net $input
  foreach rf {rise fall} {
    sta::set_annotated_slew [lindex [$input vertices] 0] [sta::find_scene slow] max $rf \
      [sta::time_ui_sta [get_property $pin slew_max_$rf]]
  }
  set delay 0
  foreach rf {rise fall} {
    set delay [expr { max($delay, [get_property $output arrival_max_$rf] - [get_property $input arrival_max_$rf]) }]
  }
  set slack [expr { [get_property $pin slack_max] - $delay }]
  disconnect_pin $net $input
  delete_instance $trial
  return $slack
}

# origin in um of a cell against the macro's edge, just outside the pin
proc beside_pin { iterm master } {
  set pin [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides [list \
    [list [expr { $x - [$edge xMin] }] [expr { [$edge xMin] - $width }] [expr { $y - $height / 2 }]] \
    [list [expr { [$edge xMax] - $x }] [$edge xMax] [expr { $y - $height / 2 }]] \
    [list [expr { $y - [$edge yMin] }] [expr { $x - $width / 2 }] [expr { [$edge yMin] - $height }]] \
    [list [expr { [$edge yMax] - $y }] [expr { $x - $width / 2 }] [$edge yMax]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance origin_x origin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($origin_x) / $dbu }] [expr { double($origin_y) / $dbu }]]
}

# each tile input pin over its limit less the margin gets the strongest buffer beside it when its setup slack
# keeps setup_margin behind the buffer, else its driver is sized up in place as far as the pin's setup and
# hold slacks keep their margins (or what they had). New buffers are prefix_N on nets prefix_net_N. Returns
# the counts, and the new and resized cells as database instances by name
proc mend_tile_pins { prefix design_limit margin setup_margin hold_margin info_id warn_id } {
  set over [tile_pins_over $design_limit $margin]
  set cells [dict create]
  set buffers 0
  set drivers 0
  set shared 0
  foreach entry $over {
    lassign $entry name limit first_slew
    set target [expr { $limit - $margin }]
    set pin [get_pins $name]
    set slew [pin_slew $pin]
    if { $slew <= $target } {
      incr shared
      utl::info FLW $info_id [format "%s at %.1f ps: %.1f ps after the mend of another pin of its net" $name $first_slew $slew]
      continue
    }

    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst ""
    set vt L
    if { [llength $driver] == 1 } {
      set inst [get_cells -of_objects $driver]
      regexp {_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> vt
      if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
        set inst ""
      }
    }

    # a buffer of the driver's threshold voltage where the setup slack has room for it
    set buffer [lindex [cells_by_strength BUF $vt Y] end 0]
    if { $buffer eq "" } {
      set buffer [lindex [cells_by_strength BUF L Y] end 0]
    }
    if { $buffer eq "" } {
      error "no buffer cell that the flow may use for $name"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set buffered [buffered_slack $pin $buffer ${prefix}_trial]
    if { $buffered >= $setup_margin } {
      set made [insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [beside_pin [sta::sta_to_db_pin $pin] [[ord::get_db] findMaster $buffer]] \
        -buffer_name ${prefix}_ -net_name ${prefix}_net_]
      dict set cells [get_full_name $made] [sta::sta_to_db_inst $made]
      incr buffers
      utl::info FLW $info_id [format "%s at %.1f ps (limit %.1f ps): %s %s, %.1f ps; setup %.1f ps, %.1f ps behind it" \
        $name $slew $limit $buffer [get_full_name $made] [pin_slew $pin] $setup $buffered]
      continue
    }

    # else the driver, one size at a time, while the pin keeps its margins (or what it had) and the design's
    # worst slacks get no worse, since the driver's own checks and its fanin change with it
    if { $inst eq "" } {
      utl::warn FLW $warn_id [format "%s at %.1f ps (limit %.1f ps): setup %.1f ps behind a buffer, %s" \
        $name $slew $limit $buffered "and its driver is no standard cell; not mended"]
      continue
    }
    set master [get_property $inst ref_name]
    set kept $master
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold [sta::worst_slack_cmd min]
    if { [regexp {^(\w+?)x[0-9p]+f?_ASAP7_75t_\w+$} $master -> family] } {
      set port [get_property $driver lib_pin_name]
      set own [drive_resistance $master $port]
      foreach candidate [cells_by_strength $family $vt $port] {
        lassign $candidate cell resistance
        if { $resistance >= $own || ![replace_cell $inst $cell] } {
          continue
        }
        if { [get_property $pin slack_max] < min($setup, $setup_margin) || [get_property $pin slack_min] < min($hold, $hold_margin)
          || [sta::worst_slack_cmd max] < min(0, $worst_setup) || [sta::worst_slack_cmd min] < min(0, $worst_hold) } {
          replace_cell $inst $kept
          break
        }
        set kept $cell
        if { [pin_slew $pin] <= $target } {
          break
        }
      }
    }
    if { $kept eq $master } {
      utl::warn FLW $warn_id [format "%s at %.1f ps (limit %.1f ps): setup %.1f ps behind a buffer, %s %s %s" \
        $name $slew $limit $buffered "and no larger cell than its driver's" $master "keeps the slacks; not mended"]
      continue
    }
    dict set cells [get_full_name $inst] [sta::sta_to_db_inst $inst]
    incr drivers
    utl::info FLW $info_id [format "%s at %.1f ps (limit %.1f ps): driver %s from %s to %s, %.1f ps; setup %.1f ps, then %.1f ps" \
      $name $slew $limit [get_full_name $inst] $master $kept [pin_slew $pin] $setup [get_property $pin slack_max]]
  }

  set left [tile_pins_over $design_limit $margin]
  foreach entry $left {
    lassign $entry name limit slew
    utl::warn FLW $warn_id [format "%s still at %.1f ps on the estimate, limit %.1f ps" $name $slew $limit]
  }
  return [dict create over [llength $over] buffers $buffers drivers $drivers shared $shared left [llength $left] cells $cells]
}
