# hand-off of both levels: database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner,
# SDC of each mode and the power-virus activity

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 4
# clk's slew at bcu's pin that chip integration is asked for, in ps, and the constraints' derates, which
# scripts/view_derate.py puts into the views' check values
HANDOFF_CLOCK_SLEWS := SS 21 TT 14 FF 10
HANDOFF_RUN = $(TOP_SCRIPT_ENV) HANDOFF_CLOCK_SLEWS='$(HANDOFF_CLOCK_SLEWS)' VIEW_EARLY_DERATE=$(VIEW_EARLY_DERATE) \
	VIEW_LATE_DERATE=$(VIEW_LATE_DERATE) VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) openroad -threads $(HANDOFF_THREADS) -no_init -exit $(TOP_CONFIG)/handoff.tcl

.PHONY: all handoff handoff-tile handoff-top
all: handoff
handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF)/bcu_tile/bcu_tile.odb
handoff-top: $(HANDOFF)/bcu/bcu.odb

# $(1) level, $(2) database, $(3) modes
define handoff_sessions
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	for corner in SS TT FF; do \
	  HANDOFF_DESIGN=$(1) HANDOFF_DB=$(2) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(@D) \
	    $(HANDOFF_RUN) > $(@D)/logs/$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(3); do \
	  HANDOFF_DESIGN=$(1) HANDOFF_DB=$(2) HANDOFF_CORNER=SS HANDOFF_DIR=$(@D) HANDOFF_SDC=constraints/$(1)_$$mode.sdc \
	    $(HANDOFF_RUN) > $(@D)/logs/$$mode.log 2>&1 || exit 1; \
	done
endef

# the routed tile as signed off, with the views that the top was built with
$(HANDOFF)/bcu_tile/bcu_tile.odb: $(TILE_BUILD)/final.odb $(TILE_VIEW_DIR)/bcu_tile.lef $(IR_BUILD)/tile/virus.saif \
		$(TOP_CONFIG)/handoff.tcl constraints/bcu_tile_func.sdc constraints/bcu_tile_shift.sdc
	$(call handoff_sessions,bcu_tile,$(TILE_BUILD)/final.odb,func shift)
	cp $(TILE_VIEW_DIR)/bcu_tile.gds $(TILE_VIEW_DIR)/bcu_tile.lef $(TILE_VIEW_DIR)/bcu_tile_slow.lib \
		$(TILE_VIEW_DIR)/bcu_tile_typ.lib $(TILE_VIEW_DIR)/bcu_tile_fast.lib $(TILE_VIEW_DIR)/bcu_tile.v $(@D)
	cp $(IR_BUILD)/tile/virus.saif $(@D)/bcu_tile_virus.saif
	cp $(TILE_BUILD)/final.odb $@

# the top after its ECO, with the tile's layout merged into its GDS
$(HANDOFF)/bcu/bcu.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.gds $(TOP_VIEWS) $(IR_BUILD)/top/virus.saif \
		$(TOP_CONFIG)/handoff.tcl $(TOP_CONFIG)/handoff.sdc $(TOP_SDC) flow/view_slacks.tcl scripts/view_derate.py
	$(call handoff_sessions,bcu,$(TOP_BUILD)/eco.odb,func mbist shift)
	for name in slow typ fast; do \
	  $(or $(PYTHON),python3) scripts/view_derate.py --view $(@D)/bcu_$$name.lib --slacks $(@D)/bcu_$$name.lib.slacks \
	    --early $(VIEW_EARLY_DERATE) --late $(VIEW_LATE_DERATE) --input-slew $(VIEW_INPUT_SLEW) || exit 1; \
	done
	cp $(TOP_BUILD)/eco.gds $(@D)/bcu.gds
	cp $(IR_BUILD)/top/virus.saif $(@D)/bcu_virus.saif
	cp $(TOP_BUILD)/eco.odb $@
