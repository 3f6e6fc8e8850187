# flat timing across the hierarchy, clock-tree slew at each level and the targets that sign-off does not judge,
# on sign-off's outputs

CHECKS_BUILD ?= build/checks
CHECKS_SIGNOFF ?= build/signoff
FLAT_TILE ?= $(CHECKS_SIGNOFF)/bcu_tile
FLAT_TOP ?= $(CHECKS_SIGNOFF)/bcu

# sessions at a time and threads in each, four threads in all
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2

FLAT_TIMING = $(or $(PYTHON),python3) scripts/flat_timing.py --tile $(FLAT_TILE) --top $(FLAT_TOP) \
	--jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

# clock-tree slew of each level on its own, the top with the tile's Liberty views
CLOCK_SLEW_VIEWS ?= $(or $(TOP_TILE_VIEWS),build/tile/views)
CLOCK_SLEW = $(or $(PYTHON),python3) scripts/clock_slew.py --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)
CLOCK_SLEW_TILE = $(CLOCK_SLEW) --level bcu_tile --signoff $(FLAT_TILE) --out $(CHECKS_BUILD)/clock_slew/bcu_tile
CLOCK_SLEW_TOP = $(CLOCK_SLEW) --level bcu --signoff $(FLAT_TOP) --views $(CLOCK_SLEW_VIEWS) \
	--out $(CHECKS_BUILD)/clock_slew/bcu

# the structure behind the setup false path from scan_in, on the signed-off netlists
SCAN_IN_CONE = $(or $(PYTHON),python3) scripts/scan_in_cone.py --top $(FLAT_TOP)/layout/final.v \
	--tile $(FLAT_TILE)/layout/final.v --out $(CHECKS_BUILD)/scan_in_cone

# out_ready has 375 ps input delay, so it may feed only beats[1:0], beat_read and out_valid of u_stream_out
OUT_READY_FANOUT = $(or $(PYTHON),python3) scripts/port_fanout.py --netlist $(FLAT_TOP)/layout/final.v \
	--netlist $(FLAT_TILE)/layout/final.v --top-module bcu --port out_ready --max-registers 4 \
	--out $(CHECKS_BUILD)/out_ready_fanout

# the final databases default to each configuration's files.odb
TARGETS_OPTIONS = --tile-report $(FLAT_TILE)/report.json --top-report $(FLAT_TOP)/report.json \
	$(if $(TARGETS_TILE_DB),--tile-db $(TARGETS_TILE_DB)) $(if $(TARGETS_TOP_DB),--top-db $(TARGETS_TOP_DB))
LEVEL_TARGETS = openroad -threads 1 -no_init -exit -python scripts/level_targets.py $(TARGETS_OPTIONS)

.PHONY: checks checks-selftest flat-timing flat-timing-selftest level-targets level-targets-selftest clock-slew \
	clock-slew-selftest scan-in-cone out-ready-fanout

# every check runs, so the targets' table is there even when the flat run fails
checks:
	status=0; \
	$(FLAT_TIMING) --out $(CHECKS_BUILD)/flat || status=1; \
	$(LEVEL_TARGETS) --flat $(CHECKS_BUILD)/flat --out $(CHECKS_BUILD)/targets || status=1; \
	$(SCAN_IN_CONE) || status=1; \
	$(OUT_READY_FANOUT) || status=1; \
	exit $$status

checks-selftest: flat-timing-selftest level-targets-selftest clock-slew-selftest

flat-timing:
	$(FLAT_TIMING) --out $(CHECKS_BUILD)/flat

flat-timing-selftest:
	$(FLAT_TIMING) --out $(CHECKS_BUILD)/flat-selftest --self-test

level-targets:
	$(LEVEL_TARGETS) --flat $(CHECKS_BUILD)/flat --out $(CHECKS_BUILD)/targets

scan-in-cone:
	$(SCAN_IN_CONE)

out-ready-fanout:
	$(OUT_READY_FANOUT)

level-targets-selftest:
	$(LEVEL_TARGETS) --out $(CHECKS_BUILD)/targets-selftest --self-test

clock-slew:
	status=0; \
	$(CLOCK_SLEW_TILE) || status=1; \
	$(CLOCK_SLEW_TOP) || status=1; \
	exit $$status

clock-slew-selftest:
	$(CLOCK_SLEW) --level bcu_tile --signoff $(FLAT_TILE) --out $(CHECKS_BUILD)/clock_slew/selftest --self-test
