set out $::env(SLEW_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {args} {
  puts $::figures [join $args " "]
  flush $::figures
}

# libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(SLEW_LIBS) { read_liberty $lib }
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the session's time unit is [sta::unit_scale time] s, not 1 ps" }
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)

# constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(SLEW_SDC) { source $sdc }
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# slew at the clock ports and at every pin that a clock reaches
set writer [open $out/pins.txt w]
set written 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "input"} continue
    puts $writer "[format %.1f [get_property $source slew_max]] [get_name $clock] port [get_full_name $source]"
    incr written
  }
}
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set names [lsort -unique [lmap clock $clocks { get_name $clock }]]
  puts $writer "[format %.1f [get_property $pin slew_max]] [join $names ,] pin [get_full_name $pin]"
  dict set clock_pins [get_full_name $pin] 1
  incr written
}
close $writer
figure clock_pins $written

# clock nets without parasitics; a dummy load of the tree drives nothing and does not count
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set reader [open $out/annotation.rpt]
set unannotated 0
while {[gets $reader line] >= 0} {
  if {![regexp {^ (\S+)$} $line -> name] || ![dict exists $clock_pins $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net] || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
close $reader
figure unannotated_clock_drivers $unannotated

figure done
close $figures
