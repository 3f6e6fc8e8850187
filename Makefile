# bcu: basis-conversion unit, top bcu with eight hardened bcu_tile

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
JOBS ?= 8

include flow/stamp.mk
-include flow/tile.mk
-include flow/top.mk
-include flow/check.mk
-include flow/sim.mk
-include flow/ir.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/view_check.mk

.PHONY: help test model-test cases function-tile function-top early-tile early-top floorplan-check ci

help:
	@echo "make test            model tests, sign-off function checks, tile flow to placement, early sign-off, floorplan check"
	@echo "make model-test      reference model unit and property tests"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make                 hand-off views of both levels in build/handoff (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make tile-final      bcu_tile to GDS, make tile-views for its views"
	@echo "make top-final       bcu to GDS with the routed tile's views"
	@echo "make signoff         both levels, their sign-off runs and the project's own checks"

# reference model
model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py' -v

cases:
	$(PYTHON) tests/cases/gen_cases.py

# sign-off function checks at both levels
function-tile:
	signoff run signoff/bcu_tile.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function-bcu_tile

function-top:
	signoff run signoff/bcu.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function-bcu

test: ci

ci:
	bash .ci/test.sh
