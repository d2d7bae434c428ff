# Continuous integration

CI_DIR := $(BUILD)/ci
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF := signoff

# Sign-off groups of the function steps, coverage included since RTL freeze
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Steps of `make ci` in two kinds of lane that run side by side: the layout
# steps one after another, and each function step in a lane of its own. The
# mutant search waits on proofs that run for about 15 minutes whatever the
# thread count, so the function steps start at once. The threads add up to 12.
CI_LAYOUT_STEPS := ci-flow-slice ci-floorplan-slice equiv-slice ci-early-slice ci-early-top
CI_FUNCTION_STEPS := ci-function-top ci-function-slice
CI_STEPS := $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)
CI_LAYOUT_THREADS := 4
CI_FUNCTION_THREADS := 4

.PHONY: ci ci-flow-slice ci-floorplan-slice ci-early-slice ci-early-top ci-function-top ci-function-slice

# Every step runs, also after a failure, with its thread count pinned so that
# layouts repeat. Each step logs to build/ci/STEP.log, and the last line counts
# the steps. A step that leaves no verdict counts as failed.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: load $$(cut -d' ' -f1-3 /proc/loadavg) on $$(nproc) cores"
	@run_step() { \
	  local step=$$1 threads=$$2 start=$$(date +%s) verdict=FAIL line; \
	  echo "ci: $$step started"; \
	  if $(MAKE) --no-print-directory THREADS=$$threads $$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; fi; \
	  line=$$(printf '%-20s %-4s %6d s' $$step $$verdict $$(($$(date +%s) - start))); \
	  echo "$$line" >> $(CI_DIR)/verdicts.txt; \
	  echo "ci: $$line"; \
	  if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$$step.log | sed "s|^|$$step: |"; fi; \
	}; \
	start=$$(date +%s); \
	( for step in $(CI_LAYOUT_STEPS); do run_step $$step $(CI_LAYOUT_THREADS); done ) & \
	for step in $(CI_FUNCTION_STEPS); do run_step $$step $(CI_FUNCTION_THREADS) & done; \
	wait; \
	echo; \
	for step in $(CI_STEPS); do \
	  grep "^$$step " $(CI_DIR)/verdicts.txt || printf '%-20s %-4s\n' $$step FAIL; \
	done | tee $(CI_DIR)/summary.txt; \
	passed=$$(grep -c ' PASS ' $(CI_DIR)/summary.txt || true); \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	echo "all steps $$(($$(date +%s) - start)) s, load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout of the slice through global placement. The stages run under the
# layout tool's strict mode, so an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an open supply ends them.
ci-flow-slice: place-slice

ci-floorplan-slice: check-floorplan-slice

# Constraints and taps of the placed slice
ci-early-slice: place-slice
	$(SIGNOFF) run signoff/counter_slice.toml -j $(THREADS) --early $(SLICE_DIR)/place.def --out $(SIGNOFF_OUT)/early-slice

# Constraints of the top, placed where a placement exists, else synthesized
ci-early-top:
	$(MAKE) --no-print-directory $(if $(wildcard $(TOP_DIR)/place.def),place-top,synth-top)
	$(SIGNOFF) run signoff/counter_engine.toml -j $(THREADS) \
	  --early $(if $(wildcard $(TOP_DIR)/place.def),$(TOP_DIR)/place.def,$(TOP_DIR)/synth.v) --out $(SIGNOFF_OUT)/early-top

# Design files, testbench and mutants, from the sources alone
ci-function-top:
	$(SIGNOFF) run signoff/counter_engine.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-top

ci-function-slice:
	$(SIGNOFF) run signoff/counter_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-slice
