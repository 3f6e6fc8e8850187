# Finishing of an ECO round's routing, sourced by eco.tcl and eco_skew.tcl.
#
# The detailed router can stand at a few violations from an early pass to its last: on the clean rebuild of
# flow cd1690c, the first round's routing of every net went 11,447, 988, 498, 11 violations and then stood
# at one from its fifth pass to its 64th, a Metal Spacing on M2 between the right edge of reorder SRAM 0's
# obstruction and a write-data wire routed round the SRAM's corner (u_reorder.bank[0].u_sram.macro_wdata[76]
# at (40.91, 289.93)); the base flow's routing of the same placement had left none. Each net that the
# router's report names loses its wires, and a standard cell that it names loses the wires of its signal
# nets; these are then routed again among the standing wires, from fresh guides. A macro named in the
# report is not cleared (its pins carry a whole bus). At most ECO_FINISH_PASSES such passes, and only when
# no more than ECO_FINISH_MAX violations are left; otherwise, or when a marker names nothing that can be
# cleared, the round stops.

# the nets that the router's report names, as database nets; an unknown name stops the round
proc marker_nets { block report } {
  if { ![file exists $report] } {
    error "no router report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  set markers 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line match sources] } {
      continue
    }
    incr markers
    set found 0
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
          incr found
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
        continue
      }
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
          dict set nets [$net getName] $net
          incr found
        }
      }
    }
    if { $found == 0 } {
      error "router report: a marker names no net that can be routed again ($line)"
    }
  }
  if { $markers == 0 } {
    error "router report $report holds no marker"
  }
  return $nets
}

# routes again the nets of the markers left after detailed routing; returns the violations left
proc finish_routing { block report congestion_report } {
  set violations [detailed_route_num_drvs]
  set passes [expr { [env_var_exists_and_non_empty ECO_FINISH_PASSES] ? $::env(ECO_FINISH_PASSES) : 2 }]
  set most [expr { [env_var_exists_and_non_empty ECO_FINISH_MAX] ? $::env(ECO_FINISH_MAX) : 20 }]
  set pass 0
  while { $violations > 0 && $violations <= $most && $pass < $passes } {
    incr pass
    set nets [marker_nets $block $report]
    set cleared 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::warn FLW 980 "finishing pass $pass: $violations violations left; [dict size $nets] nets of their markers ([join [dict keys $nets] {, }]), $cleared wires removed and routed again"
    global_route -congestion_report_file $congestion_report
    detailed_route -output_drc $report -verbose 1
    set violations [detailed_route_num_drvs]
    utl::info FLW 981 "finishing pass $pass: $violations violations left"
  }
  return $violations
}
