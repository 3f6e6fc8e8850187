# bcu through ORFS with the tile abstract, one database in build/top for each stage

TOP_BUILD ?= build/top
TOP_CONFIG := flow/bcu
TOP_RESULTS = $(TOP_BUILD)/results/asap7/bcu/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/bcu/base
TOP_TILE_VIEWS ?= build/tile/views
TOP_RTL_DIR ?= rtl/top
TOP_RTL = $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/test/*.sv) $(wildcard $(TOP_RTL_DIR)/*.sv)
TOP_VIEWS = $(TOP_TILE_VIEWS)/bcu_tile.lef $(TOP_TILE_VIEWS)/bcu_tile_slow.lib $(TOP_TILE_VIEWS)/bcu_tile_fast.lib
TOP_SDC = constraints/bcu_common.tcl constraints/bcu_func.sdc constraints/bcu_mbist.sdc constraints/bcu_shift.sdc
TOP_THREADS = 12
TOP_STAMPS = $(TOP_BUILD)/stamps

# the platform's list is replaced on the command line, which is the only place it can be set;
# DFFHQx4 is the one flop without a scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = openroad -threads $(TOP_THREADS) -no_init -exit
TOP_SCRIPT_ENV = BCU_ROOT=$(CURDIR) TOP_FLOW=$(CURDIR)/$(TOP_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) TOP_PLACED=$(TOP_BUILD)/placed.odb

.PHONY: top-synth top-floorplan top-place top-ir-early top-early

top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/timing/summary.txt $(TOP_BUILD)/placed.png
top-ir-early: $(TOP_BUILD)/ir/summary.txt

# synthesis, tiles and SRAMs as black boxes
$(TOP_STAMPS)/synth.sum: STAMP_FILES = $(TOP_RTL) $(addprefix $(TOP_CONFIG)/,config.mk synth.mk synth_keep.tcl) \
	$(TOP_VIEWS)
$(TOP_STAMPS)/synth.sum: STAMP_TEXT = $(TOP_DONT_USE)

# the views come first, so that the stamp reads them built
$(TOP_BUILD)/synth.v: $(TOP_VIEWS) $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_STAMPS)/synth_odb.sum: STAMP_FILES = $(TOP_CONFIG)/flow.sdc $(TOP_SDC)

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.v $(TOP_STAMPS)/synth_odb.sum
	cp $(TOP_CONFIG)/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

# outline from the tile and SRAM sizes, and the bump map that the grid and the IR analysis share
$(TOP_STAMPS)/outline.sum: STAMP_FILES = $(TOP_CONFIG)/floorplan.py

$(TOP_BUILD)/outline.mk: $(TOP_BUILD)/synth.odb $(TOP_STAMPS)/outline.sum
	$(TOP_OPENROAD) -python $(TOP_CONFIG)/floorplan.py outline --db $(TOP_BUILD)/synth.odb --out $@

$(TOP_STAMPS)/bumps.sum: STAMP_FILES = $(TOP_CONFIG)/bumps.py

$(TOP_BUILD)/bumps/straps.tcl: $(TOP_BUILD)/outline.mk $(TOP_STAMPS)/bumps.sum
	$(or $(PYTHON),python3) $(TOP_CONFIG)/bumps.py --outline $(TOP_BUILD)/outline.mk --out $(TOP_BUILD)/bumps > /dev/null

# sign-off's supply sources from the same bump map, committed; the check fails when the committed file
# is not the one that the built outline gives
.PHONY: top-power-sources top-power-check
top-power-sources: $(TOP_BUILD)/outline.mk $(TOP_CONFIG)/bumps.py
	$(or $(PYTHON),python3) $(TOP_CONFIG)/bumps.py --outline $(TOP_BUILD)/outline.mk --toml signoff/bcu_power.toml > /dev/null

top-power-check: $(TOP_BUILD)/outline.mk $(TOP_CONFIG)/bumps.py
	$(or $(PYTHON),python3) $(TOP_CONFIG)/bumps.py --outline $(TOP_BUILD)/outline.mk --check signoff/bcu_power.toml

# floorplan and scan replacement, macros and pins by floorplan.py, taps and grid
$(TOP_STAMPS)/floorplan.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,floorplan.mk floorplan.py scan_swap.tcl pdn.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.odb $(TOP_BUILD)/outline.mk $(TOP_BUILD)/bumps/straps.tcl \
		$(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-2_1_floorplan
	$(TOP_OPENROAD) -python $(TOP_CONFIG)/floorplan.py place \
		--db $(TOP_RESULTS)/2_1_floorplan.odb --out $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# global placement, repair of slew and load, detailed placement
$(TOP_STAMPS)/place.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,place.mk scan_stitch.tcl place_check.tcl)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

# timing of the placed top at the slow corner, in every mode
$(TOP_STAMPS)/report_place.sum: STAMP_FILES = $(TOP_SDC) $(addprefix $(TOP_CONFIG)/,report_place.tcl views.tcl)

$(TOP_BUILD)/timing/summary.txt: $(TOP_BUILD)/placed.odb $(TOP_STAMPS)/report_place.sum
	$(TOP_SCRIPT_ENV) TOP_TIMING=$(TOP_BUILD)/timing $(TOP_OPENROAD) $(TOP_CONFIG)/report_place.tcl

$(TOP_STAMPS)/image.sum: STAMP_FILES = $(TOP_CONFIG)/image.tcl

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb $(TOP_STAMPS)/image.sum
	QT_QPA_PLATFORM=offscreen $(TOP_SCRIPT_ENV) TOP_IMAGE=$@ $(TOP_OPENROAD) $(TOP_CONFIG)/image.tcl

# the routed top's picture, for runs/pictures
.PHONY: top-image
top-image: $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.png $(TOP_BUILD)/eco.png: $(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(TOP_STAMPS)/image.sum
	QT_QPA_PLATFORM=offscreen $(TOP_SCRIPT_ENV) TOP_PLACED=$< TOP_IMAGE=$@ $(TOP_OPENROAD) $(TOP_CONFIG)/image.tcl

# the signed-off top's picture, after the ECO
.PHONY: top-eco-image
top-eco-image: $(TOP_BUILD)/eco.png

# static IR drop of the placed top from the bumps, with the macros at their estimated power
$(TOP_STAMPS)/ir_early.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,ir_early.tcl views.tcl)

$(TOP_BUILD)/ir/summary.txt: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/bumps/straps.tcl $(TOP_STAMPS)/ir_early.sum
	$(TOP_SCRIPT_ENV) TOP_BUMPS=$(TOP_BUILD)/bumps TOP_IR=$(TOP_BUILD)/ir $(TOP_OPENROAD) $(TOP_CONFIG)/ir_early.tcl

# sign-off's early checks of the constraints and taps on the placed top
top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/bcu.toml --early $(TOP_BUILD)/placed.odb -D tile_views=$(TOP_TILE_VIEWS) \
		--out $(TOP_BUILD)/early -j $(TOP_THREADS)

# from the tree on, the HB delay cells serve hold repair; the platform's *xp* pattern bars them together
# with the small gates, so those are named by family instead
TOP_SMALL_GATES := A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7*
TOP_LATE_DONT_USE := $(filter-out *xp*_ASAP7*,$(TOP_DONT_USE)) $(TOP_SMALL_GATES)

# the tile's layout for the merged GDS; set it empty to merge the tile as an empty cell
TOP_TILE_GDS ?= build/tile/results/asap7/bcu_tile/base/6_final.gds

.PHONY: top-cts top-grt top-route top-final

top-cts: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts/summary.txt
top-grt: $(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt/summary.txt
top-route: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/route/summary.txt
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final/summary.txt $(TOP_BUILD)/final.gds

# clock tree, early branches delayed, SRAM clock pins onto the register tree, timing repair
$(TOP_STAMPS)/cts.sum: STAMP_FILES = $(TOP_SDC) $(addprefix $(TOP_CONFIG)/,cts.mk pre_cts.tcl post_cts.tcl \
	clock_tree.tcl clock_balance.tcl views.tcl) flow/clock_root.tcl
$(TOP_STAMPS)/cts.sum: STAMP_TEXT = $(TOP_LATE_DONT_USE)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_STAMPS)/cts.sum
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

# global route with repair; global_route stops on overflow
$(TOP_STAMPS)/grt.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,route.mk pre_grt.tcl post_grt.tcl \
	clock_tree.tcl clock_balance.tcl views.tcl)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_STAMPS)/grt.sum
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# detailed route, antenna repair and filler cells, only from a global route without overflow whose
# worst slack in every mode and corner is within TOP_ROUTE_FLOOR ps of zero
TOP_ROUTE_FLOOR ?= 30
$(TOP_STAMPS)/route.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,route.mk route_ready.py)
$(TOP_STAMPS)/route.sum: STAMP_TEXT = $(TOP_ROUTE_FLOOR)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt/summary.txt $(TOP_STAMPS)/route.sum
	$(or $(PYTHON),python3) $(TOP_CONFIG)/route_ready.py --floor $(TOP_ROUTE_FLOOR) $(TOP_BUILD)/grt/summary.txt
	cp $(TOP_BUILD)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/routed.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# extraction, final report and the netlist
$(TOP_STAMPS)/final.sum: STAMP_FILES = $(addprefix $(TOP_CONFIG)/,route.mk final_rc.tcl final_corners.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/routed.odb $(TOP_STAMPS)/final.sum
	cp $(TOP_BUILD)/routed.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_TILE_GDS)
	$(TOP_ORFS) TILE_GDS=$(if $(TOP_TILE_GDS),$(abspath $(TOP_TILE_GDS))) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# timing of each stage in every mode at both corners, one mode and corner a session
TOP_MODES = func mbist shift
TOP_LOGS = $(TOP_BUILD)/logs/asap7/bcu/base

$(TOP_STAMPS)/report_stage.sum: STAMP_FILES = $(TOP_SDC) $(addprefix $(TOP_CONFIG)/,report_stage.tcl views.tcl)

define top_stage_report
	mkdir -p $(@D)
	rm -f $(@D)/*.line
	for mode in $(TOP_MODES); do for corner in SS FF; do \
	  $(TOP_SCRIPT_ENV) TOP_STAGE_DB=$< TOP_PARASITICS=$(1) TOP_MODE=$$mode TOP_CORNER=$$corner TOP_REPORT=$(@D) \
	    $(TOP_OPENROAD) $(TOP_CONFIG)/report_stage.tcl > $(@D)/$$mode.$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(@D)/*.line > $@
endef

$(TOP_BUILD)/cts/summary.txt: $(TOP_BUILD)/cts.odb $(TOP_STAMPS)/report_stage.sum
	$(call top_stage_report,placement)

$(TOP_BUILD)/grt/summary.txt: $(TOP_BUILD)/grt.odb $(TOP_STAMPS)/report_stage.sum
	$(call top_stage_report,global_routing)
	awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ { total = $$NF } END { if (total == "") exit 1; print "overflow", total }' \
		$(TOP_LOGS)/5_1_grt.log >> $@

# the routed database is timed once extracted, in the final stage
$(TOP_BUILD)/route/summary.txt: $(TOP_BUILD)/routed.odb
	mkdir -p $(@D)
	awk '/Number of violations =/ { count = $$NF; sub(/\.$$/, "", count) } END { if (count == "") exit 1; print "violations", count }' \
		$(TOP_LOGS)/5_2_route.log > $@

$(TOP_BUILD)/final/summary.txt: $(TOP_BUILD)/final.odb $(TOP_STAMPS)/report_stage.sum
	$(call top_stage_report,$(abspath $(TOP_BUILD)/final.spef))

# the routed top before its ECO, read by the flat analysis and the clock-slew check as sign-off's layout is;
# the flow's one extraction stands for every corner, as in the ECO rounds
TOP_FINAL_CHECKS = $(TOP_BUILD)/final_checks

top-final-checks: $(TOP_BUILD)/final.odb $(TOP_TILE_VIEWS)/bcu_tile.lef
	rm -rf $(TOP_FINAL_CHECKS)
	mkdir -p $(addprefix $(TOP_FINAL_CHECKS)/,top/layout top/parasitics tile/layout tile/parasitics)
	ln -s $(abspath $(TOP_BUILD)/final.v) $(TOP_FINAL_CHECKS)/top/layout/final.v
	ln -s $(abspath $(TOP_TILE_VIEWS)/bcu_tile.v) $(TOP_FINAL_CHECKS)/tile/layout/final.v
	for corner in SS TT FF; do \
	  ln -s $(abspath $(TOP_BUILD)/final.spef) $(TOP_FINAL_CHECKS)/top/parasitics/$$corner.spef && \
	  ln -s $(abspath $(TOP_TILE_VIEWS)/bcu_tile.spef) $(TOP_FINAL_CHECKS)/tile/parasitics/$$corner.spef || exit 1; \
	done
	status=0; \
	$(or $(PYTHON),python3) scripts/flat_timing.py --tile $(TOP_FINAL_CHECKS)/tile --top $(TOP_FINAL_CHECKS)/top \
		--out $(TOP_FINAL_CHECKS)/flat --corners SS FF --jobs 3 --threads 2 || status=1; \
	$(or $(PYTHON),python3) scripts/clock_slew.py --level bcu --signoff $(TOP_FINAL_CHECKS)/top \
		--views $(TOP_TILE_VIEWS) --out $(TOP_FINAL_CHECKS)/clock_slew --jobs 3 --threads 2 || status=1; \
	exit $$status

.PHONY: top-final-checks

# ECO on the routed top in the ORFS variant "eco": tile input pins near their limit, slew and load repair,
# the clock pins over the slew target, setup by sizing, hold by delay cells, only new and changed cells moved
# and their nets routed again; then the stock final report (extraction, netlist) and the merged GDS of that
# variant
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/bcu/eco
# margins in ps against what the extraction of the new wires takes back; clock pin slew at SS that leaves
# the typical corner under sign-off's 60 ps (79 ps at SS read 60.9 ps at TT in the first whole run)
# ECO_TILE_PIN_SLEW: the library's 320 ps, set on the design for every pin whose view gives no limit (the
# tiles' input pins have 75 ps of their own)
# ECO_TILE_PIN_MARGIN: ps under its own limit at which a tile input pin is mended on an extraction in the
# first two rounds; twice the share of the limit that the second round keeps on other pins (30 of 320 ps),
# since the long wires into the tiles read furthest off (3 pins over after the first round's repairs, 23 on
# its extraction)
TOP_ECO_TILE_PIN_MARGIN = 15
TOP_ECO_SETTINGS = ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	ECO_CLOCK_PIN_SLEW=65 ECO_TILE_PIN_SLEW=320 ECO_TILE_PIN_MARGIN=$(TOP_ECO_TILE_PIN_MARGIN)

.PHONY: top-eco
top-eco: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco/summary.txt $(TOP_BUILD)/eco.gds

$(TOP_STAMPS)/eco.sum: STAMP_FILES = $(TOP_CONFIG)/eco.tcl $(TOP_CONFIG)/eco_tile_pins.tcl \
	$(TOP_CONFIG)/eco_route_finish.tcl
$(TOP_STAMPS)/eco.sum: STAMP_TEXT = $(TOP_ECO_SETTINGS) $(TOP_LATE_DONT_USE)

# the first round in two stages: its repair and routing end in eco_routed.odb with the router's markers, and
# the finishing stage (routing again around a few markers, fillers) is redone alone when it changes
$(TOP_ECO_RESULTS)/eco_routed.odb: $(TOP_BUILD)/final.odb $(TOP_STAMPS)/eco.sum
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $@ $(TOP_ECO_RESULTS)/eco_routed_drvs.txt $(TOP_ECO_RESULTS)/eco_routed_drc.rpt
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_SETTINGS) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run

$(TOP_STAMPS)/eco_finish.sum: STAMP_FILES = $(TOP_CONFIG)/eco_finish.tcl $(TOP_CONFIG)/eco_route_finish.tcl

$(TOP_BUILD)/eco_round1.odb: $(TOP_ECO_RESULTS)/eco_routed.odb $(TOP_STAMPS)/eco_finish.sum
	$(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_finish.tcl) RUN_LOG_NAME_STEM=6_0_eco_finish run
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(TOP_ECO_RESULTS)/6_final.odb $@

# second round in the variant "eco_size": every delay cell that the first round took as a repeater, and the
# buffers whose slew is over the target on its extracted SPEF (ECO_SIZE_SLEW_MARGIN in ps under the limit,
# against the difference between the flow's extraction and sign-off's), are sized up in place; tile input
# pins near their limit on that SPEF are mended as in the first round, with its margins; the nets of these
# cells are routed again
TOP_ECO_SIZE_RESULTS = $(TOP_BUILD)/results/asap7/bcu/eco_size
TOP_ECO_SIZE_SETTINGS = ECO_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) ECO_TILE_PIN_SLEW=320 ECO_SIZE_SLEW_MARGIN=30 \
	ECO_TILE_PIN_MARGIN=$(TOP_ECO_TILE_PIN_MARGIN) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5

$(TOP_STAMPS)/eco_size.sum: STAMP_FILES = $(TOP_CONFIG)/eco_size.tcl $(TOP_CONFIG)/eco_tile_pins.tcl \
	$(TOP_CONFIG)/eco_route_finish.tcl
$(TOP_STAMPS)/eco_size.sum: STAMP_TEXT = $(TOP_ECO_SIZE_SETTINGS) $(TOP_LATE_DONT_USE)

$(TOP_BUILD)/eco_round2.odb: $(TOP_BUILD)/eco_round1.odb $(TOP_STAMPS)/eco_size.sum
	mkdir -p $(TOP_ECO_SIZE_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_SIZE_RESULTS)/eco_start.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_SIZE_RESULTS)/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_size DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_SIZE_SETTINGS) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_size.tcl) RUN_LOG_NAME_STEM=6_0_eco_size run
	$(TOP_ORFS) FLOW_VARIANT=eco_size do-6_report
	cp $(TOP_ECO_SIZE_RESULTS)/6_final.odb $@

# third round in the variant "eco_skew": the top's registers that the tree reaches too early for the flat
# skew target get a buffer of their own on their leaf net (ECO_SKEW_TARGET: the flat skew in ps to reach at
# SS on the round's own timing; margins in ps that a moved register's hold and setup slack keep; buffers by
# rising delay); only the new buffers and their nets are placed and routed
TOP_ECO_SKEW_RESULTS = $(TOP_BUILD)/results/asap7/bcu/eco_skew
TOP_ECO_SKEW_SETTINGS = ECO_SPEF=$(abspath $(TOP_ECO_SIZE_RESULTS)/6_final.spef) ECO_SKEW_TARGET=90 \
	ECO_SKEW_HOLD_MARGIN=5 ECO_SKEW_SETUP_MARGIN=10 \
	ECO_SKEW_CELLS='BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L'

$(TOP_STAMPS)/eco_skew.sum: STAMP_FILES = $(TOP_CONFIG)/eco_skew.tcl $(TOP_CONFIG)/eco_route_finish.tcl
$(TOP_STAMPS)/eco_skew.sum: STAMP_TEXT = $(TOP_ECO_SKEW_SETTINGS) $(TOP_LATE_DONT_USE)

$(TOP_BUILD)/eco_round3.odb: $(TOP_BUILD)/eco_round2.odb $(TOP_STAMPS)/eco_skew.sum
	mkdir -p $(TOP_ECO_SKEW_RESULTS)
	cp $(TOP_ECO_SIZE_RESULTS)/6_final.odb $(TOP_ECO_SKEW_RESULTS)/eco_start.odb
	cp $(TOP_ECO_SIZE_RESULTS)/6_1_fill.sdc $(TOP_ECO_SKEW_RESULTS)/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_skew DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_SKEW_SETTINGS) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_skew.tcl) RUN_LOG_NAME_STEM=6_0_eco_skew run
	$(TOP_ORFS) FLOW_VARIANT=eco_skew do-6_report
	cp $(TOP_ECO_SKEW_RESULTS)/6_final.odb $@

# fourth round in the variant "eco_flat": paths into and out of the tiles judged as the flat analysis times
# them. The flat analysis of the skew round's netlist and SPEF with the tile's (scripts/flat_timing.py
# --pin-slacks) gives the worst slack through every tile pin; where the tile's view reads more, the round
# moves that pin's check value or clock-to-output delay to the flat slack (flat_checks.tcl, which the last
# round reads too), and gives a tile input pin, or the endpoint of a path from a tile output pin, under
# ECO_FLAT_HOLD_MARGIN a delay cell (ECO_FLAT_CELLS by rising delay) if its setup keeps ECO_FLAT_SETUP_MARGIN
# (ps); only the new cells and their nets are placed and routed. The flow's one extraction serves both
# corners of the flat analysis, as it serves the rounds.
TOP_ECO_FLAT_RESULTS = $(TOP_BUILD)/results/asap7/bcu/eco_flat
TOP_ECO_FLAT_INPUTS = $(TOP_BUILD)/eco_flat
TOP_ECO_FLAT_SETTINGS = ECO_SPEF=$(abspath $(TOP_ECO_SKEW_RESULTS)/6_final.spef) \
	ECO_FLAT_PINS=$(abspath $(TOP_ECO_FLAT_INPUTS)/flat/pin_slacks.txt) ECO_FLAT_HOLD_MARGIN=5 ECO_FLAT_SETUP_MARGIN=10 \
	ECO_FLAT_CELLS='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R'

# the flat analysis of the skew round's result, with the pin slacks; its exit 1 is the flat analysis's
# misses, which the round is for, and 2 an analysis that could not run
$(TOP_STAMPS)/eco_flat_pins.sum: STAMP_FILES = scripts/flat_timing.py scripts/flat_timing.tcl \
	$(wildcard constraints/*.sdc constraints/*.tcl)

$(TOP_ECO_FLAT_INPUTS)/flat/pin_slacks.txt: $(TOP_BUILD)/eco_round3.odb $(TOP_STAMPS)/eco_flat_pins.sum \
		$(TOP_TILE_VIEWS)/bcu_tile.lef
	rm -rf $(TOP_ECO_FLAT_INPUTS)
	mkdir -p $(addprefix $(TOP_ECO_FLAT_INPUTS)/,top/layout top/parasitics tile/layout tile/parasitics)
	ln -s $(abspath $(TOP_ECO_SKEW_RESULTS)/6_final.v) $(TOP_ECO_FLAT_INPUTS)/top/layout/final.v
	ln -s $(abspath $(TOP_TILE_VIEWS)/bcu_tile.v) $(TOP_ECO_FLAT_INPUTS)/tile/layout/final.v
	for corner in SS FF; do \
	  ln -s $(abspath $(TOP_ECO_SKEW_RESULTS)/6_final.spef) $(TOP_ECO_FLAT_INPUTS)/top/parasitics/$$corner.spef && \
	  ln -s $(abspath $(TOP_TILE_VIEWS)/bcu_tile.spef) $(TOP_ECO_FLAT_INPUTS)/tile/parasitics/$$corner.spef || exit 1; \
	done
	$(or $(PYTHON),python3) scripts/flat_timing.py --tile $(TOP_ECO_FLAT_INPUTS)/tile --top $(TOP_ECO_FLAT_INPUTS)/top \
		--out $(TOP_ECO_FLAT_INPUTS)/flat --corners SS FF --pin-slacks --jobs 6 --threads 2; test $$? -le 1
	test -s $@

$(TOP_STAMPS)/eco_flat.sum: STAMP_FILES = $(TOP_CONFIG)/eco_flat.tcl $(TOP_CONFIG)/eco_route_finish.tcl
$(TOP_STAMPS)/eco_flat.sum: STAMP_TEXT = $(TOP_ECO_FLAT_SETTINGS) $(TOP_LATE_DONT_USE)

$(TOP_BUILD)/eco_round4.odb: $(TOP_ECO_FLAT_INPUTS)/flat/pin_slacks.txt $(TOP_STAMPS)/eco_flat.sum
	mkdir -p $(TOP_ECO_FLAT_RESULTS)
	cp $(TOP_ECO_SKEW_RESULTS)/6_final.odb $(TOP_ECO_FLAT_RESULTS)/eco_start.odb
	cp $(TOP_ECO_SKEW_RESULTS)/6_1_fill.sdc $(TOP_ECO_FLAT_RESULTS)/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_flat DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_FLAT_SETTINGS) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_flat.tcl) RUN_LOG_NAME_STEM=6_0_eco_flat run
	$(TOP_ORFS) FLOW_VARIANT=eco_flat do-6_report
	cp $(TOP_ECO_FLAT_RESULTS)/6_final.odb $@

# last round in the variant "eco_vt", after every round that routes, with the flat round's raised check
# values at the tile pins: a hold miss of the flat round's extraction gets a slower flavour of one cell on
# its data path, then a setup miss a faster one (margins in ps: hold to reach, setup that a slowed cell must
# have to spare, setup to reach, hold that a quickened cell must have to spare); no cell moves and no wire
# changes
TOP_ECO_VT_RESULTS = $(TOP_BUILD)/results/asap7/bcu/eco_vt
TOP_ECO_VT_SETTINGS = ECO_SPEF=$(abspath $(TOP_ECO_FLAT_RESULTS)/6_final.spef) ECO_VT_HOLD_MARGIN=2 ECO_VT_SETUP_MARGIN=30 \
	ECO_VT_SETUP_TARGET=3 ECO_VT_HOLD_SPARE=10 ECO_FLAT_CHECKS=$(abspath $(TOP_ECO_FLAT_RESULTS)/flat_checks.tcl)

$(TOP_STAMPS)/eco_vt.sum: STAMP_FILES = $(TOP_CONFIG)/eco_vt.tcl
$(TOP_STAMPS)/eco_vt.sum: STAMP_TEXT = $(TOP_ECO_VT_SETTINGS) $(TOP_LATE_DONT_USE)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_round4.odb $(TOP_STAMPS)/eco_vt.sum
	mkdir -p $(TOP_ECO_VT_RESULTS)
	cp $(TOP_ECO_FLAT_RESULTS)/6_final.odb $(TOP_ECO_VT_RESULTS)/eco_start.odb
	cp $(TOP_ECO_FLAT_RESULTS)/6_1_fill.sdc $(TOP_ECO_VT_RESULTS)/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_vt DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_VT_SETTINGS) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(TOP_ORFS) FLOW_VARIANT=eco_vt do-6_report
	cp $(TOP_ECO_VT_RESULTS)/6_final.spef $(TOP_BUILD)/eco.spef
	cp $(TOP_ECO_VT_RESULTS)/6_final.v $(TOP_BUILD)/eco.v
	cp $(TOP_ECO_VT_RESULTS)/6_final.odb $@

# a trial of the skew round on the second round's database: it reports the registers, buffers and
# estimated skew and writes nothing (ECO_SKEW_SOURCE: another routed database with its SPEF in ECO_SPEF)
# ECO_SKEW_TRIAL=2 goes on to legalise and clear the wires, and stops before routing
ECO_SKEW_SOURCE ?= $(TOP_ECO_SIZE_RESULTS)
ECO_SKEW_TRIAL ?= 1
.PHONY: top-eco-skew-trial
top-eco-skew-trial:
	mkdir -p $(TOP_BUILD)/results/asap7/bcu/eco_skew_trial
	cp $(ECO_SKEW_SOURCE)/6_final.odb $(TOP_BUILD)/results/asap7/bcu/eco_skew_trial/eco_start.odb
	cp $(ECO_SKEW_SOURCE)/6_final.sdc $(TOP_BUILD)/results/asap7/bcu/eco_skew_trial/eco_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_skew_trial DONT_USE_CELLS='$(TOP_LATE_DONT_USE)' $(TOP_ECO_SKEW_SETTINGS) \
		ECO_SPEF=$(abspath $(ECO_SKEW_SOURCE)/6_final.spef) ECO_TRIAL=$(ECO_SKEW_TRIAL) \
		RUN_SCRIPT=$(abspath $(TOP_CONFIG)/eco_skew.tcl) RUN_LOG_NAME_STEM=6_0_eco_skew run

$(TOP_BUILD)/eco.gds: $(TOP_BUILD)/eco.odb $(TOP_TILE_GDS)
	$(TOP_ORFS) FLOW_VARIANT=eco_vt TILE_GDS=$(if $(TOP_TILE_GDS),$(abspath $(TOP_TILE_GDS))) do-gds
	cp $(TOP_ECO_VT_RESULTS)/6_final.gds $@

$(TOP_BUILD)/eco/summary.txt: $(TOP_BUILD)/eco.odb $(TOP_STAMPS)/report_stage.sum
	$(call top_stage_report,$(abspath $(TOP_BUILD)/eco.spef))
