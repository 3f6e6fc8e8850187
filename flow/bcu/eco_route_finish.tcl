# Finishing of an ECO round's routing, sourced by eco.tcl, eco_finish.tcl, eco_size.tcl, eco_skew.tcl and
# eco_flat.tcl.
#
# The router can stand at a few markers from an early pass to its last, and routing a marker's net again
# alone rebuilds the same wire. So a finishing pass clears the nets that each marker names (and a named
# standard cell's signal nets; a named macro is not cleared, its pins carry a whole bus), and, where the
# marker lies against a macro, puts a routing obstruction on the next layer up over the marker (50 nm each
# side across that layer's tracks, ECO_FINISH_ALONG um along them, default 5), so that the router cannot
# drop a via there again. ECO_FINISH_WINDOW (um, default 0) clears as well every signal net with a wire that
# near a marker. The router then routes the cleared nets among the standing wires for its first
# ECO_FINISH_ITERATIONS + 1 passes, and the obstructions are taken out again. At most ECO_FINISH_PASSES such
# passes, and only when no more than ECO_FINISH_MAX violations are left; otherwise, or when the report does
# not hold one marker for each violation counted, or a marker names nothing that can be cleared, the round
# stops. The case that led to this is in runs/closure.rst.

# the markers of the router's report: a list of {nets box layer macro}, nets a dict of database nets, box in
# database units; an unknown name, a marker without a box, or a marker naming nothing to clear stops the round
proc read_markers { block report } {
  if { ![file exists $report] } {
    error "no router report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers {}
  set nets ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line match sources] } {
      set nets [dict create]
      set macro 0
      foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
        # the report keeps the database's escapes (u_reorder.bank\[0\]...)
        if { $kind eq "net" } {
          set net [$block findNet $name]
          if { $net eq "NULL" } {
            set net [$block findNet [string map {\\ ""} $name]]
          }
          if { $net eq "NULL" } {
            error "router report names net $name, which the database lacks"
          }
          if { [$net getSigType] ni {POWER GROUND} } {
            dict set nets [$net getName] $net
          }
          continue
        }
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
          set inst [$block findInst [string map {\\ ""} $name]]
        }
        if { $inst eq "NULL" } {
          error "router report names cell $name, which the database lacks"
        }
        if { [[$inst getMaster] isBlock] } {
          set macro 1
          continue
        }
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
            dict set nets [$net getName] $net
          }
        }
      }
      if { [dict size $nets] == 0 } {
        error "router report: a marker names no net that can be routed again ($line)"
      }
      continue
    }
    if { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line match x1 y1 x2 y2 layer] } {
      if { $nets eq "" } {
        error "router report: a box without its sources ($line)"
      }
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $unit) } }]
      lappend markers [list $nets $box $layer $macro]
      set nets ""
    }
  }
  if { $nets ne "" } {
    error "router report: a marker without its box"
  }
  if { [llength $markers] == 0 } {
    error "router report $report holds no marker"
  }
  return $markers
}

# does a routed wire come within a box (database units)? Each path segment and each via point is tested
proc wire_meets { wire box } {
  lassign $box x1 y1 x2 y2
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set meets 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT } {
      set previous ""
      continue
    }
    if { $op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] x y
    set from [expr { $previous eq "" ? [list $x $y] : $previous }]
    lassign $from px py
    if { min($x, $px) <= $x2 && max($x, $px) >= $x1 && min($y, $py) <= $y2 && max($y, $py) >= $y1 } {
      set meets 1
      break
    }
    set previous [list $x $y]
  }
  rename $decoder ""
  return $meets
}

# what a routed wire is, independent of how the router writes it back: its path length and each via with its
# place (the router writes every net's wires again at its end, in an order of its own, so that the wire's
# encoding changes where its shapes do not)
proc wire_signature { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias {}
  set last {}
  set length 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT } {
      set last {}
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" } {
        incr length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
      }
      set last $point
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      lappend vias "[[$decoder getTechVia] getName] $last"
    } elseif { $op == $::odb::dbWireDecoder_VIA } {
      lappend vias "[[$decoder getVia] getName] $last"
    }
  }
  rename $decoder ""
  return [list $length [lsort $vias]]
}

# Detailed routing of a database that was loaded routed. In such a session the router measures the clock
# tree's non-default rule (CTS_NDR_0, double spacing on M1 to M3) from the shapes at those nets' pins to the
# supply rails and marks each, and its later passes cannot clear them, while the session that routed the
# nets marked none. So the rule is taken off each net that keeps its wires, for this routing only, and put
# back after it; a net whose wires were cleared keeps the rule and is routed with it. If the router changed
# a kept net's wires the round stops, since that wire would then stand without the rule's spacing. Nets
# routed here may pass a kept clock wire at the kit's spacing rather than the rule's.
proc route_keeping_ndr { block args } {
  set kept {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if { $rule eq "NULL" || $wire eq "NULL" } {
      continue
    }
    lappend kept [list $net $rule [wire_signature $wire]]
    $net setNonDefaultRule NULL
  }
  utl::info FLW 987 "non-default rule off [llength $kept] routed nets for this routing"
  set failed [catch { detailed_route {*}$args } message options]
  set changed {}
  foreach item $kept {
    lassign $item net rule signature
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if { $wire eq "NULL" || [wire_signature $wire] ne $signature } {
      lappend changed [$net getName]
    }
  }
  if { $failed } {
    return -options $options $message
  }
  if { [llength $changed] } {
    error "the router changed the wires of [llength $changed] nets routed with the non-default rule: [join $changed {, }]"
  }
  utl::info FLW 988 "non-default rule back on [llength $kept] nets, their wires unchanged"
}

# routes again the nets of the markers that detailed routing left (violations: the router's count, which
# the report must match); returns the violations left
proc finish_routing { block report congestion_report violations } {
  set passes [expr { [env_var_exists_and_non_empty ECO_FINISH_PASSES] ? $::env(ECO_FINISH_PASSES) : 2 }]
  set most [expr { [env_var_exists_and_non_empty ECO_FINISH_MAX] ? $::env(ECO_FINISH_MAX) : 20 }]
  set window [expr { [env_var_exists_and_non_empty ECO_FINISH_WINDOW] ? $::env(ECO_FINISH_WINDOW) : 0 }]
  set iterations [expr { [env_var_exists_and_non_empty ECO_FINISH_ITERATIONS] ? $::env(ECO_FINISH_ITERATIONS) : 20 }]
  set along_um [expr { [env_var_exists_and_non_empty ECO_FINISH_ALONG] ? $::env(ECO_FINISH_ALONG) : 5 }]
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set pass 0
  while { $violations > 0 && $violations <= $most && $pass < $passes } {
    incr pass
    set reach [expr { round($window * $unit) }]
    set markers [read_markers $block $report]
    if { [llength $markers] != $violations } {
      error "router report $report holds [llength $markers] markers against $violations violations counted"
    }
    set nets [dict create]
    set windows {}
    set obstructions {}
    foreach marker $markers {
      lassign $marker named box layer_name macro
      set nets [dict merge $nets $named]
      lassign $box x1 y1 x2 y2
      lappend windows [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]]
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        error "router report names layer $layer_name, which the technology lacks"
      }
      set cut [$layer getUpperLayer]
      set upper [expr { $cut eq "NULL" ? "NULL" : [$cut getUpperLayer] }]
      if { $macro && $upper ne "NULL" && [$upper getType] eq "ROUTING" } {
        set across [expr { round(0.05 * $unit) }]
        set along [expr { round($along_um * $unit) }]
        if { [$upper getDirection] eq "VERTICAL" } {
          set obstruction [odb::dbObstruction_create $block $upper [expr { $x1 - $across }] [expr { $y1 - $along }] \
            [expr { $x2 + $across }] [expr { $y2 + $along }]]
        } else {
          set obstruction [odb::dbObstruction_create $block $upper [expr { $x1 - $along }] [expr { $y1 - $across }] \
            [expr { $x2 + $along }] [expr { $y2 + $across }]]
        }
        lappend obstructions $obstruction
      }
    }
    set candidates {}
    if { $reach > 0 } {
      set candidates [$block getNets]
    }
    foreach net $candidates {
      if { [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$net getName]] } {
        continue
      }
      set wire [$net getWire]
      if { $wire eq "NULL" } {
        continue
      }
      foreach box $windows {
        if { [wire_meets $wire $box] } {
          dict set nets [$net getName] $net
          break
        }
      }
    }
    set cleared 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::warn FLW 980 [format "finishing pass %d: %d violations left; %d nets within %.1f um of their markers, %d wires removed, %d obstructions over a via site beside a macro; routed again for %d router passes" \
      $pass $violations [dict size $nets] [expr { double($reach) / $unit }] $cleared [llength $obstructions] [expr { $iterations + 1 }]]
    if { [env_var_equals ECO_FINISH_TRIAL 1] } {
      utl::info FLW 982 "nets: [join [dict keys $nets] {, }]"
      foreach obstruction $obstructions {
        set obstruction_box [$obstruction getBBox]
        utl::info FLW 982 "obstruction on [[$obstruction_box getTechLayer] getName]: [$obstruction_box xMin] [$obstruction_box yMin] [$obstruction_box xMax] [$obstruction_box yMax]"
      }
      return $violations
    }
    # no new global route: the router takes each net's guides from the database, those that its routing
    # used, as the base flow's detailed routing does on 5_1_grt.odb in a session of its own.
    # In a session that loads a routed database the router's first two passes walk the whole die (about 25
    # minutes each at 12 threads) and its later ones open windows at markers only (seconds to minutes each);
    # ECO_FINISH_ITERATIONS (default 20) lets it run on through those. The hundreds of markers that the
    # first round's finishing runs of 0863204, 3c7abf3 and 729d369 read were the clock roots' non-default
    # spacing against the rails (route_keeping_ndr above), not the router's intermediate state
    # congestion_report stays unused
    route_keeping_ndr $block -output_drc $report -verbose 1 -droute_end_iter $iterations
    set violations [detailed_route_num_drvs]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    utl::info FLW 981 "finishing pass $pass: $violations violations left"
  }
  return $violations
}
