# the tile's Liberty views at the top and bcu's hand-off Liberty against the flat analysis of sign-off's outputs

CHECKS_BUILD ?= build/checks
CHECKS_SIGNOFF ?= build/signoff
VIEW_TILE ?= $(or $(FLAT_TILE),$(CHECKS_SIGNOFF)/bcu_tile)
VIEW_TOP ?= $(or $(FLAT_TOP),$(CHECKS_SIGNOFF)/bcu)
VIEW_TILE_VIEWS ?= $(or $(TOP_TILE_VIEWS),build/tile/views)
VIEW_HANDOFF ?= $(or $(HANDOFF),build/handoff)/bcu

# sessions at a time and threads in each, four threads in all
VIEW_JOBS ?= 2
VIEW_THREADS ?= 2

VIEW_CHECK = $(or $(PYTHON),python3) scripts/view_check.py --tile $(VIEW_TILE) --top $(VIEW_TOP) \
	--tile-views $(VIEW_TILE_VIEWS) --handoff $(VIEW_HANDOFF) --jobs $(VIEW_JOBS) --threads $(VIEW_THREADS)

.PHONY: view-check view-check-selftest

view-check:
	$(VIEW_CHECK) --out $(CHECKS_BUILD)/views

view-check-selftest:
	$(VIEW_CHECK) --out $(CHECKS_BUILD)/views-selftest --self-test
