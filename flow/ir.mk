# static IR drop at 1.25 times power-virus power, at both levels, from the virus runs on each level's netlist

IR_BUILD ?= build/ir
IR_THREADS ?= 2
IR_TILE_DB ?= build/tile/results/asap7/bcu_tile/base/6_final.odb
IR_TOP_DB ?= build/top/eco.odb
IR_TOP_OUTLINE ?= build/top/outline.mk
IR_TILE_VIEWS ?= build/tile/views
IR_TILE_SPEF ?=
IR_TOP_SPEF ?=
IR_TILE_RUN ?= +test=virus
IR_TOP_RUN ?= +test=virus
# how the top's analysis draws each macro's current: spread over the vias onto its supply pins, or pin,
# the analysis's own one node a supply pin (scripts/ir_virus.tcl)
IR_MACRO_MODEL ?= spread

IR_PLATFORM = $(FLOW_HOME)/platforms/asap7
IR_LIBS = $(foreach vt,L R SL,$(sort $(wildcard $(IR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*)))
IR_SRAMS = fakeram_256x128 fakeram7_256x32 fakeram7_256x256
IR_PERIOD_NS = 0.833334
IR_PYTHON = $(or $(PYTHON),python3)
IR_OPENROAD = openroad -threads $(IR_THREADS) -no_init -exit
IR_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--trace --trace-underscore --trace-max-array 32 -j $(IR_THREADS) --top-module ir_activity -o bench
IR_TILE_RTL = rtl/common/bcu_pkg.sv rtl/common/bcu_csa_multiplier.sv rtl/common/bcu_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
IR_TOP_BENCH = tb/bcu_tb_pkg.sv $(sort $(wildcard tb/models/*.sv)) tb/bcu_tb.sv

# content stamps of each step's scripts, benches and settings (flow/stamp.mk): a step is redone when their
# content changes, not their dates; the databases and files that make builds are compared by date
IR_STAMPS = $(IR_BUILD)/stamps
$(IR_STAMPS)/cells.sum: STAMP_FILES = scripts/ir_cells.py
$(IR_STAMPS)/cells.sum: STAMP_TEXT = $(IR_LIBS)
$(IR_STAMPS)/netlist.sum: STAMP_FILES = scripts/ir_netlist.tcl
$(IR_STAMPS)/tile_bench.sum: STAMP_FILES = rtl/common/bcu_pkg.sv tb/bcu_tile_tb.sv scripts/ir_activity.sv
$(IR_STAMPS)/tile_bench.sum: STAMP_TEXT = $(IR_VERILATOR)
$(IR_STAMPS)/top_bench.sum: STAMP_FILES = $(IR_TILE_RTL) $(IR_TOP_BENCH) scripts/ir_activity.sv
$(IR_STAMPS)/top_bench.sum: STAMP_TEXT = $(IR_VERILATOR)
$(IR_STAMPS)/saif.sum: STAMP_FILES = scripts/ir_saif.py
$(IR_STAMPS)/saif.sum: STAMP_TEXT = $(IR_TILE_RUN) $(IR_TOP_RUN) $(IR_PERIOD_NS)
$(IR_STAMPS)/tile_ir.sum: STAMP_FILES = scripts/ir_virus.tcl constraints/bcu_tile_func.sdc
$(IR_STAMPS)/tile_ir.sum: STAMP_TEXT = $(IR_LIBS) $(IR_TILE_SPEF)
$(IR_STAMPS)/bumps.sum: STAMP_FILES = flow/bcu/bumps.py
$(IR_STAMPS)/top_ir.sum: STAMP_FILES = scripts/ir_virus.tcl constraints/bcu_func.sdc signoff/bcu.limits.toml
$(IR_STAMPS)/top_ir.sum: STAMP_TEXT = $(IR_TOP_ENV)
$(IR_STAMPS)/trial.sum: STAMP_FILES = $(IR_TRIAL_PDN) scripts/ir_grid_trial.tcl flow/bcu/bumps.py

.PHONY: virus-activity-tile virus-activity-top ir-virus-tile ir-virus-top ir-virus-selftest

virus-activity-tile: $(IR_BUILD)/tile/virus.saif
virus-activity-top: $(IR_BUILD)/top/virus.saif

# the check runs every time, so that a drop over the limit fails each call
ir-virus-tile: $(IR_BUILD)/tile/ir/power.txt
	$(IR_PYTHON) scripts/ir_check.py --level tile --ir $(<D)

ir-virus-top: $(IR_BUILD)/top/ir/power.txt $(IR_BUILD)/tile/ir/power.txt
	$(IR_PYTHON) scripts/ir_check.py --level top --ir $(<D) --tile $(IR_BUILD)/tile/ir

# cell models from the typical Liberty
$(IR_BUILD)/cells.v: $(IR_STAMPS)/cells.sum
	mkdir -p $(IR_BUILD)
	yosys -q -p '$(foreach lib,$(IR_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.liberty'
	$(IR_PYTHON) scripts/ir_cells.py --models $@.liberty --liberty $(IR_LIBS) --out $@

# each level's netlist, simulated by its own bench with the activity window traced
$(IR_BUILD)/%/netlist.v: $(IR_STAMPS)/netlist.sum
	mkdir -p $(@D)
	IR_DB=$(if $(filter tile,$*),$(IR_TILE_DB),$(IR_TOP_DB)) IR_NETLIST=$@ $(IR_OPENROAD) scripts/ir_netlist.tcl

$(IR_BUILD)/tile/netlist.v: $(IR_TILE_DB)
$(IR_BUILD)/top/netlist.v: $(IR_TOP_DB)

$(IR_BUILD)/tile/sim/bench: $(IR_BUILD)/tile/netlist.v $(IR_BUILD)/cells.v $(IR_STAMPS)/tile_bench.sum
	rm -rf $(@D)
	$(IR_VERILATOR) -DIR_BENCH=bcu_tile_tb --Mdir $(@D) -v $(abspath $(IR_BUILD)/cells.v) \
		rtl/common/bcu_pkg.sv $(IR_BUILD)/tile/netlist.v tb/bcu_tile_tb.sv scripts/ir_activity.sv > $(@D).log 2>&1

# the top's tiles run as RTL; their power comes from the tile's own virus run
$(IR_BUILD)/top/sim/bench: $(IR_BUILD)/top/netlist.v $(IR_BUILD)/cells.v $(IR_STAMPS)/top_bench.sum
	rm -rf $(@D)
	$(IR_VERILATOR) -DIR_BENCH=bcu_tb --Mdir $(@D) -v $(abspath $(IR_BUILD)/cells.v) $(IR_TILE_RTL) \
		$(IR_BUILD)/top/netlist.v $(IR_TOP_BENCH) \
		scripts/ir_activity.sv > $(@D).log 2>&1

# the trace is cut to the bench's window and kept as SAIF
$(IR_BUILD)/%/virus.saif: $(IR_BUILD)/%/sim/bench $(IR_STAMPS)/saif.sum
	$(IR_BUILD)/$*/sim/bench $(if $(filter tile,$*),$(IR_TILE_RUN),$(IR_TOP_RUN)) +period_ns=$(IR_PERIOD_NS) \
		+activity=$(IR_BUILD)/$*/virus.vcd > $(IR_BUILD)/$*/virus.log 2>&1 || (tail -5 $(IR_BUILD)/$*/virus.log; exit 1)
	$(IR_PYTHON) scripts/ir_saif.py --vcd $(IR_BUILD)/$*/virus.vcd --log $(IR_BUILD)/$*/virus.log \
		--scope ir_activity.bench.dut --instance $(if $(filter tile,$*),bcu_tile_tb,bcu_tb)/dut \
		--design $(if $(filter tile,$*),bcu_tile,bcu) --period-ns $(IR_PERIOD_NS) --out $@
	rm $(IR_BUILD)/$*/virus.vcd

# drop of each rail at the virus power, with the tile fed at its M6 pins and the top at its bumps
$(IR_BUILD)/tile/ir/power.txt: $(IR_BUILD)/tile/virus.saif $(IR_TILE_DB) $(IR_STAMPS)/tile_ir.sum
	IR_LEVEL=tile IR_OUT=$(@D) IR_LIBS='$(IR_LIBS)' IR_DB=$(IR_TILE_DB) IR_SPEF=$(IR_TILE_SPEF) \
		IR_SDC=constraints/bcu_tile_func.sdc IR_SAIF=$< PLATFORM_DIR=$(IR_PLATFORM) \
		$(IR_OPENROAD) scripts/ir_virus.tcl > $(IR_BUILD)/tile/ir.log 2>&1 || (tail -5 $(IR_BUILD)/tile/ir.log; exit 1)

$(IR_BUILD)/top/bumps/VDD.vsrc: $(IR_TOP_OUTLINE) $(IR_STAMPS)/bumps.sum
	$(IR_PYTHON) flow/bcu/bumps.py --outline $(IR_TOP_OUTLINE) --out $(@D) > /dev/null

$(IR_BUILD)/top/ir/power.txt: $(IR_BUILD)/top/virus.saif $(IR_BUILD)/top/bumps/VDD.vsrc $(IR_BUILD)/tile/ir/power.txt \
		$(IR_TOP_DB) $(IR_STAMPS)/top_ir.sum
	IR_OUT=$(@D) IR_DB=$(IR_TOP_DB) $(IR_TOP_ENV) \
		$(IR_OPENROAD) scripts/ir_virus.tcl > $(IR_BUILD)/top/ir.log 2>&1 || (tail -5 $(IR_BUILD)/top/ir.log; exit 1)

# the top's analysis but for its database and output folder
IR_TOP_ENV = IR_LEVEL=top IR_MACRO_MODEL=$(IR_MACRO_MODEL) IR_SPEF=$(IR_TOP_SPEF) IR_SDC=constraints/bcu_func.sdc \
	IR_LIBS='$(IR_LIBS) $(IR_TILE_VIEWS)/bcu_tile_typ.lib $(foreach sram,$(IR_SRAMS),$(IR_PLATFORM)/lib/NLDM/$(sram).lib)' \
	IR_SAIF=$(IR_BUILD)/top/virus.saif IR_BUMPS=$(IR_BUILD)/top/bumps IR_TILE_POWER=$(IR_BUILD)/tile/ir/power.txt \
	IR_MACRO_LIMITS=signoff/bcu.limits.toml PLATFORM_DIR=$(IR_PLATFORM)

# the spread model's guard seen to fail: the routed top without its VDD vias onto the tiles' pins must stop
# the analysis at the first tile, and any other outcome fails this target (IR_DAMAGE_LAYER=M2 removes other
# vias, the bad input on which this target fails)
IR_DAMAGE_LAYER ?= M6
.PHONY: ir-guard-test
ir-guard-test: $(IR_BUILD)/top/virus.saif $(IR_BUILD)/top/bumps/VDD.vsrc $(IR_BUILD)/tile/ir/power.txt $(IR_TOP_DB)
	rm -rf $(IR_BUILD)/guard && mkdir -p $(IR_BUILD)/guard/ir
	IR_DB=$(IR_TOP_DB) IR_DAMAGED=$(IR_BUILD)/guard/damaged.odb IR_DAMAGE_LAYER=$(IR_DAMAGE_LAYER) \
		$(IR_OPENROAD) scripts/ir_damage_vias.tcl \
		> $(IR_BUILD)/guard/damage.log 2>&1 || (tail -5 $(IR_BUILD)/guard/damage.log; exit 1)
	if IR_OUT=$(IR_BUILD)/guard/ir IR_DB=$(IR_BUILD)/guard/damaged.odb $(IR_TOP_ENV) \
		$(IR_OPENROAD) scripts/ir_virus.tcl > $(IR_BUILD)/guard/ir.log 2>&1; then \
	  echo "FAIL ir-guard-test: the analysis accepted a top without VDD vias onto the tiles' pins"; exit 1; \
	fi
	grep -q 'only 0 VDD vias from M6 over tile' $(IR_BUILD)/guard/ir.log || \
	  (echo "FAIL ir-guard-test: the analysis stopped, but not at the guard"; tail -5 $(IR_BUILD)/guard/ir.log; exit 1)
	grep -h 'removed\|only 0' $(IR_BUILD)/guard/damage.log $(IR_BUILD)/guard/ir.log
	rm $(IR_BUILD)/guard/damaged.odb
	@echo "PASS ir-guard-test: the spread model stops on a macro with fewer than 10 vias onto a pin"

# damaged copies of both levels' results, each of which the check must refuse
ir-virus-selftest: $(IR_BUILD)/top/ir/power.txt $(IR_BUILD)/tile/ir/power.txt
	$(IR_PYTHON) scripts/ir_check.py --level top --ir $(<D) --tile $(IR_BUILD)/tile/ir --self-test $(IR_BUILD)/selftest

# a grid trial: the routed top with its grid built again from another version of the grid script, for the
# IR analysis only (scripts/ir_grid_trial.tcl); then, for example,
#   make ir-virus-top IR_BUILD=build/ir_trial IR_TOP_DB=build/ir_trial/trial.odb IR_TOP_SPEF=...
IR_TRIAL_SOURCE ?= build/top/eco.odb
IR_TRIAL_PDN ?= flow/bcu/pdn.tcl
IR_TRIAL_DB ?= build/ir_trial/trial.odb
.PHONY: ir-grid-trial
ir-grid-trial: $(IR_TRIAL_DB)
$(IR_TRIAL_DB): $(IR_TRIAL_SOURCE) $(IR_TOP_OUTLINE) $(IR_STAMPS)/trial.sum
	mkdir -p $(@D)/bumps
	$(IR_PYTHON) flow/bcu/bumps.py --outline $(IR_TOP_OUTLINE) --out $(@D)/bumps > /dev/null
	BUMP_STRAPS=$(@D)/bumps/straps.tcl IR_TRIAL_SOURCE=$(IR_TRIAL_SOURCE) IR_TRIAL_PDN=$(IR_TRIAL_PDN) IR_TRIAL_DB=$@ \
		$(IR_OPENROAD) scripts/ir_grid_trial.tcl > $(@D)/trial.log 2>&1 || (tail -5 $(@D)/trial.log; exit 1)


# setup and hold of a routed top on its own extraction, mode func at SS and FF, so that a grid trial is timed
# as its database stands: make ir-trial-timing IR_TIMING_DB=... IR_TIMING_OUT=...
IR_TIMING_DB ?= $(IR_TRIAL_DB)
IR_TIMING_OUT ?= $(dir $(IR_TRIAL_DB))timing
.PHONY: ir-trial-timing
ir-trial-timing: $(IR_TIMING_DB) scripts/extract_spef.tcl $(TOP_CONFIG)/report_stage.tcl
	mkdir -p $(IR_TIMING_OUT)
	rm -f $(IR_TIMING_OUT)/*.line
	X_DB=$(IR_TIMING_DB) X_SPEF=$(IR_TIMING_OUT)/extracted.spef PLATFORM_DIR=$(IR_PLATFORM) \
		$(IR_OPENROAD) scripts/extract_spef.tcl > $(IR_TIMING_OUT)/extract.log 2>&1
	for corner in SS FF; do \
	  $(TOP_SCRIPT_ENV) TOP_STAGE_DB=$(IR_TIMING_DB) TOP_PARASITICS=$(abspath $(IR_TIMING_OUT))/extracted.spef \
	    TOP_MODE=func TOP_CORNER=$$corner TOP_REPORT=$(IR_TIMING_OUT) \
	    $(IR_OPENROAD) $(TOP_CONFIG)/report_stage.tcl > $(IR_TIMING_OUT)/func.$$corner.log 2>&1 || exit 1; \
	done
	cat $(IR_TIMING_OUT)/*.line
