# clock tree and timing repair

# one drive strength for the whole tree, so that the tiles' pins and the registers see the same stages
export CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = $(CLOCK_BUFFER)
# a buffer every 60 um of the tree's wire, so that the routed tree meets the constraints' 75 ps of
# clock-path slew at SS
export CTS_BUF_DISTANCE = 60

# the SRAM clock pins leave the clock net before the tree; after it, the early branches are delayed
# to the latest arrivals and the SRAMs join the register tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl

# ports are budgeted from the tree's mean arrival, so the sdc is read again once the tree exists
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# hold is repaired 20 ps past zero at both corners, after the tree and again after global routing.
# Extraction takes up to 45 ps from single endpoints against the global route's estimate, since the
# register tree's long clock wires come out faster than the gated branches and some SRAM clock pins.
export HOLD_SLACK_MARGIN = 20
