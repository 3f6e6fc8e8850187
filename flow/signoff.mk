# sign-off of both levels from a clean checkout: the tile to GDS and its whole run, the top on the tile's views
# and its whole run, then the project's own checks on sign-off's outputs; every step runs, and the target fails
# when any step fails

SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_JOBS ?= 8
# further arguments for both runs, for example --record after a change that moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-top

signoff-tile: $(TILE_BUILD)/final.odb $(TILE_VIEW_DIR)/bcu_tile.lef
	signoff run signoff/bcu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: top-eco
	signoff run signoff/bcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D tile_views=$(TOP_TILE_VIEWS)

# the scan shift and the IR maps need the final netlists and databases that the runs above leave
SIGNOFF_OWN = tile-check top-check top-power-check scan-sim-tile scan-sim-top xcheck checks ir-virus-tile ir-virus-top

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for step in signoff-tile signoff-top $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step (see $(SIGNOFF_LOGS)/$$step.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
