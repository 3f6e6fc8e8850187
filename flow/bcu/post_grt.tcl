source $::env(TOP_FLOW)/views.tcl
source $::env(TOP_FLOW)/clock_tree.tcl

# the tree's wires and balance again on the global route's parasitics
mend_tree_slew 65.0 clksplit_grt_ global_routing
set ::balance_parasitics global_routing
set ::balance_prefix clkdelay_grt_
source $::env(TOP_FLOW)/clock_balance.tcl

# the new buffers legalised and every net routed again; an incremental route around the edits crashed on
# the new nets in detailed placement
tree_parasitics global_routing

# setup and hold against the new arrivals
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt
estimate_parasitics -global_routing
