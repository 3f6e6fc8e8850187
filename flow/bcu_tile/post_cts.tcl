source $::env(BCU_ROOT)/flow/clock_root.tcl
place_clock_root BUFx12_ASAP7_75t_L

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the platform bars every *xp* cell, the hold buffers among them
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose
