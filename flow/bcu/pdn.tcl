# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, as in the tile: rails, then M5 and M6 straps a VDD and VSS pair every 5.4 um
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, down to the tiles' M6 pins and the SRAM grids; VDD and VSS alternate every 2.7 um,
# so that even the 8.4 um wide SRAMs are crossed by both
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0 -extend_to_boundary

# M8 and M9 carry the supply from the bumps: M9 under the bump columns, M8 across them. Neither carries a
# signal (the top routes up to M7), so M8 is as dense as its rules allow at 1.6 um: VDD and VSS alternate every
# 3.125 um, 1.525 um apart (wide M8 needs 1.0 um). At half that density M8 carried each column's current up to
# 25 um sideways to the M9 straps, and with each macro's current spread over the vias onto its pins, the
# final top of flow 0eac362 read its worst drop at 1.0 times virus power on an 8.4 um wide SRAM of the
# scaled-residue buffer (12.8 mV on VDD, 4 to 6 mV of it on M8 beside the SRAM column); the same database
# with this grid read 8.1 mV there, and the tiles' worst 2.35 mV instead of 3.74 (runs/ir_virus.rst)
source $::env(BUMP_STRAPS)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing (V6 and V7 need 45 nm, V8 57 nm)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their supply pins are M6 straps, reached from M7
define_pdn_grid -name tile -macro -cells bcu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: their supply pins are M4 straps, crossed by M5 straps, which M6 joins to the M7 straps above
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_256x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
