# inputs from the environment: the level, its database and constraints, the virus activity and the report folder
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply 0.7
file mkdir $out
# how the top's analysis draws each macro's current (see below): spread or pin
set macro_model [expr { [info exists ::env(IR_MACRO_MODEL)] && $::env(IR_MACRO_MODEL) ne "" ? $::env(IR_MACRO_MODEL) : "spread" }]
if { $macro_model ni {spread pin} } {
  error "ir_virus.tcl: IR_MACRO_MODEL is '$macro_model', not spread or pin"
}

# typical corner, where power is read
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)

# cells added after the grid (repair and clock buffers) can lack a supply connection in the database; they are
# joined here so that their current is counted, and their number is reported
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
    }
  }
}
global_connect
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance; these are the extraction rules' values, with M7's capacitance
if { $level eq "top" } {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}
if { [info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne "" } {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# virus activity: each net's toggles and high time in the window, set on every pin of the net
set reader [open $::env(IR_SAIF)]
set saif [read $reader]
close $reader
if { ![regexp {\(TIMESCALE 1 ps\)} $saif] || ![regexp {\(DURATION (\d+)\)} $saif -> duration] } {
  error "ir_virus.tcl: $::env(IR_SAIF) has no window in ps"
}
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set cycles [expr { $duration * 1e-12 / $period }]
set activity [dict create]
foreach {-> name high toggles} [regexp -all -inline -line {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX 0\) \(TC (\d+)\)\)$} $saif] {
  dict set activity [regsub -all {\\(.)} $name {\1}] [list [expr { $toggles / $cycles }] [expr { double($high) / $duration }]]
}
unset saif

set nets 0
set matched 0
set unmatched [open $out/unmatched_nets.txt w]
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] == 0 } {
    continue
  }
  incr nets
  set name [get_full_name $net]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -pins $pins -activity $toggles -duty $duty
    incr matched
  } else {
    puts $unmatched $name
  }
}
close $unmatched
set coverage [expr { 100.0 * $matched / max($nets, 1) }]
puts [format "activity: %d of %d nets with pins (%.2f%%) from %s over %.0f cycles" $matched $nets $coverage \
  $::env(IR_SAIF) $cycles]
report_activity_annotation > $out/annotation.rpt

# cell power at the virus activity
report_power > $out/power.rpt
set cells_watts 0.0
set liberty_macro_watts 0.0
foreach line [split [exec cat $out/power.rpt] "\n"] {
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> cells_watts
  regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> liberty_macro_watts
}
if { $cells_watts <= 0.0 } {
  error "ir_virus.tcl: no total in $out/power.rpt"
}

# How a macro draws its current from the top's grid. The analysis takes a macro's supply pin as one node: it
# injects the macro's whole current at the macro's centre and splits it over the centres of the pin shapes,
# so that each of a tile's M6 pin straps (an SRAM's M4 straps) carries its share from the middle of the macro
# to the vias on either side. In the tile the cells draw that current all along the straps, from the M5
# straps under every crossing, and the tile's own analysis holds its M6 pins ideal; an SRAM's array draws it
# over its whole area. With IR_MACRO_MODEL = pin (the analysis's own model) the top's figure therefore
# carries a lateral drop along the macros' pin straps that neither level has (on the routed top of 0eac362 at
# 1.0 times virus power: 11.0 mV on VDD at tile 6's supply node, 6.7 mV on the M7 straps over the middle of
# the tile and 2.2 mV on those 10 um beside it). With spread
# (the default) each macro's supply pins are taken off the grid for this analysis only, and its current is
# drawn evenly at the vias that join its pin straps to the top's grid (M6 to M7 over a tile, M4 to M5 over
# an SRAM), through small load terminals under each via. The database on disk is not changed.
set macro_taps [dict create]
set tap_count 0
set macro_pin_layers {bcu_tile M6 fakeram_256x128 M4 fakeram7_256x32 M4 fakeram7_256x256 M4}
if { $level eq "top" && $macro_model eq "spread" } {
  set block [ord::get_db_block]
  if { [$block getDbUnitsPerMicron] != 1000 } {
    error "ir_virus.tcl: the load terminals assume 1000 database units a micron"
  }
  # one 0.096 um square terminal for each rail and pin layer, inside the via's enclosure, as a library read
  # from LEF so that the timer knows the cells; written for this run into the report folder
  set lef [open $out/ir_macro_taps.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach layer {M4 M6} {
    foreach net {VDD VSS} use {POWER GROUND} {
      puts $lef "MACRO ir_tap_${net}_$layer\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.096 BY 0.096 ;"
      puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 0.096 0.096 ;"
      puts $lef "    END\n  END $net\nEND ir_tap_${net}_$layer"
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out/ir_macro_taps.lef
  foreach layer {M4 M6} {
    foreach net {VDD VSS} {
      if { [[ord::get_db] findMaster ir_tap_${net}_$layer] eq "NULL" } {
        error "ir_virus.tcl: ir_tap_${net}_$layer not read from $out/ir_macro_taps.lef"
      }
    }
  }
  # the vias of each rail's grid, by the layer they stand on
  set vias [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        dict lappend vias $net,[[$via getBottomLayer] getName] \
          [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }] [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]]
      }
    }
  }
  array set keys {}
  set scene [sta::parse_scene keys]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $macro_pin_layers $master] } {
      continue
    }
    set layer [dict get $macro_pin_layers $master]
    set box [$inst getBBox]
    # the macro's own Liberty power, which its supply pins no longer carry once they are off the grid
    dict set macro_taps [$inst getName] liberty_w \
      [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    foreach net {VDD VSS} {
      set names {}
      set tap_master [[ord::get_db] findMaster ir_tap_${net}_$layer]
      foreach site [expr { [dict exists $vias $net,$layer] ? [dict get $vias $net,$layer] : {} }] {
        lassign $site x y
        if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
          continue
        }
        set name "[$inst getName].ir_tap_${net}_[llength $names]"
        set tap [odb::dbInst_create $block $tap_master $name]
        $tap setOrigin [expr { $x - 48 }] [expr { $y - 48 }]
        $tap setPlacementStatus FIRM
        [$tap findITerm $net] connect [$block findNet $net]
        lappend names $name
      }
      if { [llength $names] < 10 } {
        error "ir_virus.tcl: only [llength $names] $net vias from $layer over [$inst getName]"
      }
      [$inst findITerm $net] disconnect
      dict set macro_taps [$inst getName] $net $names
      incr tap_count [llength $names]
    }
  }
  puts "macro model: spread, $tap_count load terminals under the vias onto the pins of [dict size $macro_taps] macros"
} else {
  puts "macro model: $macro_model"
}

# at the top, each tile at its own virus power and each SRAM at its estimate, added to what their Liberty gives
set macro_watts 0.0
if { $level eq "top" } {
  set macro_power [dict create]
  set reader [open $::env(IR_MACRO_LIMITS)]
  set section ""
  while { [gets $reader line] >= 0 } {
    regexp {^\[(.*)\]} $line -> section
    if { $section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> name value] } {
      dict set macro_power $name [expr { $value * 1e-3 }]
    }
  }
  close $reader
  set reader [open $::env(IR_TILE_POWER)]
  if { ![regexp -line {^total_w (\S+)} [read $reader] -> tile_watts] } {
    error "ir_virus.tcl: no total_w in $::env(IR_TILE_POWER)"
  }
  close $reader
  dict set macro_power bcu_tile $tile_watts
  foreach master {bcu_tile fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
    if { ![dict exists $macro_power $master] } {
      error "ir_virus.tcl: no power for $master"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $macro_power $master] } {
      set watts [dict get $macro_power $master]
      if { [dict exists $macro_taps [$inst getName]] } {
        # drawn evenly at the vias onto the macro's pins, its Liberty power included
        set load [expr { $watts + [dict get $macro_taps [$inst getName] liberty_w] }]
        foreach net {VDD VSS} {
          set taps [dict get $macro_taps [$inst getName] $net]
          foreach tap $taps {
            set_pdnsim_inst_power -inst $tap -power [expr { $load / [llength $taps] }]
          }
        }
      } else {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
      }
      set macro_watts [expr { $macro_watts + $watts }]
    }
  }
}

# static drop at the virus power; the tile is fed at its M6 pins, the top at its bumps
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources {}
  if { $level eq "top" } {
    set sources [list -vsrc $::env(IR_BUMPS)/$net.vsrc]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}

# macro outlines, which the maps fill with the drop at their pins
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set boxes [open $out/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
close $boxes

set summary [open $out/power.txt w]
puts $summary [format "cells_w %.6f" $cells_watts]
puts $summary [format "liberty_macros_w %.6f" $liberty_macro_watts]
puts $summary [format "macros_w %.6f" $macro_watts]
puts $summary [format "total_w %.6f" [expr { $cells_watts + $macro_watts }]]
puts $summary [format "activity_nets_pct %.2f" $coverage]
puts $summary [format "activity_cycles %.0f" $cycles]
puts $summary "supply_pins_joined $loose"
puts $summary "macro_load_terminals $tap_count"
close $summary
puts [exec cat $out/power.txt]
