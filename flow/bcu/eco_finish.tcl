# Finishing stage of the ECO's first round, run by ORFS in the variant "eco" after eco.tcl: reads the routed
# database eco_routed.odb with the router's count and markers beside it (eco_routed_drvs.txt,
# eco_routed_drc.rpt), routes again around the markers (eco_route_finish.tcl), places the fillers and writes
# 6_1_fill.odb and .sdc, from which the stock final report and GDS follow. Kept apart from eco.tcl so that a
# change here does not route the die again (90 minutes at 12 threads).
utl::set_metrics_stage "eco_finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_routed.odb eco_start.sdc
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/eco_routed_drvs.txt]
set violations [string trim [read $handle]]
close $handle
if { ![string is integer -strict $violations] || $violations < 0 } {
  error "eco_routed_drvs.txt holds no count of violations: '$violations'"
}
utl::info FLW 986 "the routing left $violations violations"
if { $violations > 0 } {
  source [file join [file dirname [info script]] eco_route_finish.tcl]
  source $::env(FASTROUTE_TCL)
  file copy -force $::env(RESULTS_DIR)/eco_routed_drc.rpt $::env(REPORTS_DIR)/eco_finish_drc.rpt
  if { [catch { finish_routing $block $::env(REPORTS_DIR)/eco_finish_drc.rpt \
      $::env(REPORTS_DIR)/eco_finish_congestion.rpt $violations } result] } {
    # the routed state is kept for a look at what stopped it
    orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
    error $result
  }
  set violations $result
  if { $violations > 0 } {
    orfs_write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO routing left $violations violations"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
