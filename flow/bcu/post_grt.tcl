source $::env(TOP_FLOW)/views.tcl
source $::env(TOP_FLOW)/clock_tree.tcl

# the global router follows the new cells and nets only from the start of an incremental route
global_route -start_incremental

# the tree's wires and balance again on the global route's parasitics
mend_tree_slew 65.0 clksplit_grt_ global_routing
set ::balance_parasitics global_routing
set ::balance_prefix clkdelay_grt_
source $::env(TOP_FLOW)/clock_balance.tcl

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

# setup and hold against the new arrivals; the repair runs outside an incremental route, which would leave
# its parasitics inconsistent (EST-0104), and the resizer's own cells are followed by the router
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt
estimate_parasitics -global_routing
