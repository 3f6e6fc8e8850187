# bcu_tile through ORFS, one database in build/tile for each stage

TILE_BUILD ?= build/tile
TILE_CONFIG := flow/bcu_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/bcu_tile/base
TILE_RTL := rtl/common/bcu_pkg.sv rtl/common/bcu_csa_multiplier.sv rtl/common/bcu_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# the platform's list is replaced on the command line, which is the only place it can be set;
# DFFHQx4 is the one flop without a scan twin
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC maps to LVT alone, since given all three it takes SLVT for a third of the cells;
# repair then moves only critical cells to SLVT, which the specification holds under 25%
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TILE_STAMPS = $(TILE_BUILD)/stamps

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)/config.mk) \
	WORK_HOME=$(abspath $(TILE_BUILD)) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place

tile-synth: $(TILE_BUILD)/synth.odb
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/placed.odb

# synthesis
$(TILE_STAMPS)/synth.sum: STAMP_FILES = $(TILE_RTL) $(TILE_CONFIG)/config.mk $(TILE_CONFIG)/synth.mk
$(TILE_STAMPS)/synth.sum: STAMP_TEXT = $(TILE_SYNTH_DONT_USE)

$(TILE_BUILD)/synth.v: $(TILE_STAMPS)/synth.sum
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' $(abspath $(TILE_RESULTS))/1_2_yosys.v
	cp $(TILE_RESULTS)/1_2_yosys.v $@
	cp $(TILE_BUILD)/reports/asap7/bcu_tile/base/synth_stat.txt $(TILE_BUILD)/synth_stat.txt

# the netlist in a database, with the constraints as they are now
$(TILE_STAMPS)/synth_odb.sum: STAMP_FILES = $(TILE_CONFIG)/flow.sdc constraints/bcu_tile_func.sdc

$(TILE_BUILD)/synth.odb: $(TILE_BUILD)/synth.v $(TILE_STAMPS)/synth_odb.sum
	cp $(TILE_CONFIG)/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth
	cp $(TILE_RESULTS)/1_synth.odb $@

# floorplan, scan replacement, taps and grid
$(TILE_STAMPS)/floorplan.sum: STAMP_FILES = $(addprefix $(TILE_CONFIG)/,floorplan.mk floorplan.py pins.tcl \
	scan_swap.tcl pdn.tcl pdn_check.tcl)
$(TILE_STAMPS)/floorplan.sum: STAMP_TEXT = $(TILE_DONT_USE)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth.odb $(TILE_STAMPS)/floorplan.sum
	$(or $(PYTHON),python3) $(TILE_CONFIG)/floorplan.py --netlist $(TILE_BUILD)/synth.v \
		--lef $(TILE_LEFS) --out $(TILE_BUILD)/outline.mk
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# global placement, scan stitching, repair and detailed placement
$(TILE_STAMPS)/place.sum: STAMP_FILES = $(addprefix $(TILE_CONFIG)/,place.mk scan_stitch.tcl place_repair.tcl \
	place_check.tcl)

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/floorplan.odb $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/placed.sdc
	cp $(TILE_RESULTS)/3_place.odb $@

# clock tree, then timing repair against the built tree
.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/routed.odb
tile-final: $(TILE_BUILD)/final.odb

$(TILE_STAMPS)/cts.sum: STAMP_FILES = $(addprefix $(TILE_CONFIG)/,cts.mk pre_cts.tcl post_cts.tcl) \
	flow/clock_root.tcl constraints/bcu_tile_func.sdc

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/placed.odb $(TILE_STAMPS)/cts.sum
	cp $(TILE_BUILD)/placed.odb $(TILE_RESULTS)/3_place.odb
	cp $(TILE_BUILD)/placed.sdc $(TILE_RESULTS)/3_place.sdc
	$(TILE_ORFS) do-cts
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/cts.sdc
	cp $(TILE_RESULTS)/4_cts.odb $@

# global route with repair on its parasitics; detailed routing starts only from a route without overflow
$(TILE_STAMPS)/grt.sum: STAMP_FILES = $(addprefix $(TILE_CONFIG)/,route.mk grt_check.tcl)

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/cts.odb $(TILE_STAMPS)/grt.sum
	$(TILE_ORFS) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE_BUILD)/grt.sdc
	cp $(TILE_RESULTS)/5_1_grt.odb $@

$(TILE_STAMPS)/route.sum: STAMP_FILES = $(addprefix $(TILE_CONFIG)/,route.mk)

$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/grt.odb $(TILE_STAMPS)/route.sum
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_BUILD)/routed.sdc
	cp $(TILE_RESULTS)/5_route.odb $@

# metal fill, the final report and the GDS
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/routed.odb
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.odb $@

# pictures of the placed and the routed tile
.PHONY: tile-image
tile-image: $(TILE_BUILD)/placed.png $(TILE_BUILD)/final.png

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.odb flow/bcu/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_PLACED=$< TOP_IMAGE=$@ IMAGE_RESOLUTION=0.25 \
		openroad -threads 4 -no_init -exit flow/bcu/image.tcl

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/placed.odb flow/bcu/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_PLACED=$(TILE_BUILD)/placed.odb TOP_IMAGE=$@ \
		openroad -threads 4 -no_init -exit flow/bcu/image.tcl

# views of the tile for the top and for hand-off: LEF and netlist, SPEF of the routed tile, and Liberty written
# one corner a session; views_placed serves the top's synthesis and early runs before the tile is routed
.PHONY: tile-views tile-views-placed
TILE_VIEW_DIR = $(TILE_BUILD)/views
tile-views: $(TILE_VIEW_DIR)/bcu_tile.lef
tile-views-placed: $(TILE_BUILD)/views_placed/bcu_tile.lef

# corner, its libraries, and the clock slew in ps that the top's driver hands over at the tile's clk pin
VIEW_CORNERS := slow:WC:18 typ:TC:13 fast:BC:11
# the constraints' derates, early and late
VIEW_EARLY_DERATE := 0.95
VIEW_LATE_DERATE := 1.05
# slew limit in ps that a view puts on its data inputs, at which setup is characterised
VIEW_INPUT_SLEW := 75

TILE_VIEWS_RECIPE = \
	rm -rf $(@D) && mkdir -p $(@D) && \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; slew=$${corner\#\#*:}; libs=$${corner\#*:}; libs=$${libs%%:*}; \
	  VIEW_LIBS="$$($(TILE_ORFS) print-$${libs}_NLDM_LIB_FILES 2>/dev/null | sed -n "s/^$${libs}_NLDM_LIB_FILES: //p")" \
	  TILE_DB=$< VIEW_SDC=$(TILE_CONFIG)/views.sdc VIEW_CORNER=$$name VIEW_DIR=$(@D) VIEW_STAGE=$(1) \
	  VIEW_CLOCK_SLEW=$$slew VIEW_EARLY_DERATE=$(VIEW_EARLY_DERATE) VIEW_LATE_DERATE=$(VIEW_LATE_DERATE) \
	  VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) \
	  VIEW_SLACKS_SCRIPT=flow/view_slacks.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -threads 4 -no_init -exit $(TILE_CONFIG)/views.tcl > $(@D)/$$name.log 2>&1 || exit 1; \
	  $(or $(PYTHON),python3) scripts/view_derate.py --view $(@D)/bcu_tile_$$name.lib \
	    --slacks $(@D)/bcu_tile_$$name.lib.slacks --early $(VIEW_EARLY_DERATE) --late $(VIEW_LATE_DERATE) \
	    --input-slew $(VIEW_INPUT_SLEW) \
	    >> $(@D)/$$name.log 2>&1 || exit 1; \
	done && \
	cp $(TILE_CONFIG)/views.sdc $(@D)/bcu_tile.sdc && \
	mv $(@D)/bcu_tile.lef.new $@

$(TILE_STAMPS)/views.sum: STAMP_FILES = $(TILE_CONFIG)/views.tcl $(TILE_CONFIG)/views.sdc flow/view_slacks.tcl \
	scripts/view_derate.py
$(TILE_STAMPS)/views.sum: STAMP_TEXT = $(VIEW_CORNERS) $(VIEW_EARLY_DERATE) $(VIEW_LATE_DERATE) $(VIEW_INPUT_SLEW)

$(TILE_VIEW_DIR)/bcu_tile.lef: $(TILE_BUILD)/final.odb $(TILE_STAMPS)/views.sum
	$(call TILE_VIEWS_RECIPE,final)
	cp $(TILE_RESULTS)/6_final.gds $(@D)/bcu_tile.gds

$(TILE_BUILD)/views_placed/bcu_tile.lef: $(TILE_BUILD)/placed.odb $(TILE_STAMPS)/views.sum
	$(call TILE_VIEWS_RECIPE,placed)
