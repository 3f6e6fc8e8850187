# a bad input for the IR analysis's macro model: a copy of a routed top whose VDD vias from M6 (the vias onto
# the tiles' supply pins) are removed, so that scripts/ir_virus.tcl must stop at its guard on a macro with
# fewer than 10 vias onto a pin (make ir-guard-test); IR_DAMAGE_LAYER names the vias' bottom layer, M6 unless
# set, and another layer is the bad input on which that test itself is seen to fail
set layer [expr { [info exists ::env(IR_DAMAGE_LAYER)] && $::env(IR_DAMAGE_LAYER) ne "" ? $::env(IR_DAMAGE_LAYER) : "M6" }]
read_db $::env(IR_DB)
set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] } {
      continue
    }
    set via [$sbox getTechVia]
    if { $via eq "NULL" } {
      set via [$sbox getBlockVia]
    }
    if { [[$via getBottomLayer] getName] eq $layer } {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
if { $removed == 0 } {
  error "ir_damage_vias.tcl: no VDD via on $layer in $::env(IR_DB)"
}
puts "ir_damage_vias.tcl: removed $removed VDD vias from $layer"
write_db $::env(IR_DAMAGED)
