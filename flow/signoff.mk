# sign-off of both levels from a clean checkout, with the project's own checks on its outputs

SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_TIMES = $(SIGNOFF_LOGS)/times.txt
SIGNOFF_JOBS ?= 8
# the tile's run in make signoff, beside the top's flow at TOP_THREADS
SIGNOFF_TILE_JOBS ?= 3
# further arguments for both runs, for example --record after a change that moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-top

signoff-tile: $(TILE_BUILD)/final.odb $(TILE_VIEW_DIR)/bcu_tile.lef
	signoff run signoff/bcu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: top-eco
	signoff run signoff/bcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D tile_views=$(TOP_TILE_VIEWS)

# steps of make signoff
SIGNOFF_STEPS = tile-views xcheck signoff-tile scan-sim-tile ir-virus-tile tile-check top-eco top-check \
	top-power-check ir-virus-top handoff-top signoff-top checks scan-sim-top clock-slew view-check
SIGNOFF_STEP_TARGETS = $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# A normal prerequisite is a step whose results the step reads, and the step is reported as not run unless
# that step passed. An order-only one is waited for whatever its outcome: it keeps the threads and memory of
# the steps that run together within the machine, and keeps two makes from building the same files (both IR
# runs build the cell models, and the hand-off takes the top's virus activity).

# tile, then its run beside the top's flow
signoff-step-signoff-tile: signoff-step-tile-views
signoff-step-scan-sim-tile: signoff-step-signoff-tile
signoff-step-ir-virus-tile: signoff-step-tile-views | signoff-step-scan-sim-tile
signoff-step-tile-check: signoff-step-tile-views | signoff-step-ir-virus-tile
signoff-step-top-eco: signoff-step-tile-views

# top's run beside its short steps
signoff-step-signoff-top: signoff-step-top-eco signoff-step-signoff-tile
signoff-step-top-check: signoff-step-top-eco | signoff-step-tile-check
signoff-step-top-power-check: signoff-step-top-eco | signoff-step-top-check
signoff-step-ir-virus-top: signoff-step-top-eco | signoff-step-top-power-check signoff-step-ir-virus-tile
signoff-step-handoff-top: signoff-step-top-eco | signoff-step-ir-virus-top

# checks on both runs' outputs, once the top's run has ended
signoff-step-checks: signoff-step-signoff-tile signoff-step-signoff-top
signoff-step-scan-sim-top: signoff-step-signoff-tile signoff-step-signoff-top
signoff-step-clock-slew: signoff-step-signoff-tile signoff-step-signoff-top
signoff-step-view-check: signoff-step-signoff-tile signoff-step-signoff-top signoff-step-handoff-top

SIGNOFF_SETTINGS_signoff-tile = SIGNOFF_JOBS=$(SIGNOFF_TILE_JOBS)

# every step is a make of its own at -j1, because the flows name several ORFS stages in one call, which a
# parallel make would start together; SIGNOFF_STEP_COMMAND='sleep 2' tries the schedule without the tools
SIGNOFF_STEP_COMMAND = $(MAKE) -j1 --no-print-directory $* $(SIGNOFF_SETTINGS_$*)

.PHONY: signoff-steps $(SIGNOFF_STEP_TARGETS)
signoff-steps: $(SIGNOFF_STEP_TARGETS)

$(SIGNOFF_STEP_TARGETS): signoff-step-%:
	@start=$$(date +%s); log=$(SIGNOFF_LOGS)/$*.log; missing=; \
	for need in $(patsubst signoff-step-%,%,$^); do \
	  grep -q "^$$need PASS " $(SIGNOFF_TIMES) || missing="$$missing $$need"; \
	done; \
	if [ -n "$$missing" ]; then \
	  status=NOT-RUN; echo "not run:$$missing did not pass" > $$log; echo "FAIL $* (not run:$$missing did not pass)"; \
	elif $(SIGNOFF_STEP_COMMAND) > $$log 2>&1; then \
	  status=PASS; echo "PASS $*"; \
	else \
	  status=FAIL; echo "FAIL $* (see $$log)"; \
	fi; \
	end=$$(date +%s); \
	minutes=$$(awk -v seconds=$$((end - start)) 'BEGIN { printf "%.1f", seconds / 60 }'); \
	echo "$* $$status $$(date -d @$$start +%FT%T) $$(date -d @$$end +%FT%T) $$minutes" >> $(SIGNOFF_TIMES)

# the graph alone limits how many steps run at once
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_TIMES) && touch $(SIGNOFF_TIMES)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) signoff-steps; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -q "^$$step " $(SIGNOFF_TIMES) || { echo "$$step NOT-RUN - - -" >> $(SIGNOFF_TIMES); echo "FAIL $$step (not run)"; }; \
	done; \
	echo; \
	sort -k 3 $(SIGNOFF_TIMES) | awk 'BEGIN { printf "%-16s %-8s %-19s %-19s %8s\n", "step", "status", "start", "end", "minutes" } \
	  { printf "%-16s %-8s %-19s %-19s %8s\n", $$1, $$2, $$3, $$4, $$5 }'; \
	awk -v seconds=$$(($$(date +%s) - start)) 'BEGIN { printf "make signoff: %.0f minutes\n", seconds / 60 }'; \
	! grep -qv '^[^ ]* PASS ' $(SIGNOFF_TIMES)
