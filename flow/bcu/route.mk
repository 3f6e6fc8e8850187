# global and detailed routing up to M7, with M8 and M9 left to the supply

# test_mode released for the slew repair after global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl

# the tree's slew and balance again on the global route, then setup and hold against it
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl

# final report: M8 and M9 need a resistance for the grid analysis, and each corner its own parasitics
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_corners.tcl

# the tile's layout comes from its own flow; without it the tile is merged as an empty cell,
# as the SRAMs always are
ifneq ($(TILE_GDS),)
export ADDITIONAL_GDS = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|bcu_tile
endif
