source $::env(TOP_FLOW)/views.tcl
source $::env(TOP_FLOW)/clock_tree.tcl

# the tree's wires and balance again on the global route's parasitics
mend_tree_slew 65.0 clksplit_grt_ global_routing
set ::balance_parasitics global_routing
set ::balance_prefix clkdelay_grt_
source $::env(TOP_FLOW)/clock_balance.tcl

# The new buffers are legalised and every net routed again. An incremental route started before the edits
# left the estimator inconsistent for the repair below (EST-0104), and one started after them crashed on
# the new nets in detailed placement.
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

# setup and hold against the new arrivals. The estimator keeps a set of nets changed since its
# last estimate, and only an estimate from placement empties it; with nets left in it, the repair
# stops at once (EST-0104, inconsistent parasitics state). The placement estimate clears the set
# and the global route's estimate then replaces its values.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt
estimate_parasitics -global_routing
