# Checks of the targets that sign-off does not measure. Each prints a PASS or
# FAIL line and a FIGURE line for each figure, and fails on a miss, a missing
# input or a run that stops. The simulator and layout-tool runs are defined in
# tools/checks.mk.

CHECKS_DIR := $(BUILD)/checks
CHECK_SLICE_DIR := $(BUILD)/slice
CHECK_TOP_DIR := $(BUILD)/top

# Routed views. The top's names can be set on the command line while its back
# end settles.
SLICE_SYNTH_NETLIST := $(CHECK_SLICE_DIR)/synth.v
SLICE_FINAL_NETLIST := $(CHECK_SLICE_DIR)/final.v
SLICE_FINAL_SPEF := $(CHECK_SLICE_DIR)/final.spef
SLICE_FINAL_DB := $(CHECK_SLICE_DIR)/final.odb
SLICE_ROUTED_DB := $(CHECK_SLICE_DIR)/route.odb
TOP_FINAL_NETLIST ?= $(CHECK_TOP_DIR)/final.v
TOP_FINAL_SPEF ?= $(CHECK_TOP_DIR)/final.spef
TOP_FINAL_DB ?= $(CHECK_TOP_DIR)/final.odb

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so the netlist copies that are simulated name the RVT cell.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SRAM_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x28.v
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)

# $(call need,files,check): the check fails on a missing input
need = for file in $(1); do test -s $$file || { echo "FAIL $(2): $$file is missing"; exit 1; }; done

# $(call verdict,log,pass pattern,fail pattern): a run passes on exit 0 with
# its pass line and no fail line
verdict = { [ $$status -eq 0 ] && grep -q '$(2)' $(1) && ! grep -q '$(3)' $(1); }

.PHONY: checks check-scan-slice check-scan-top check-reset-x check-targets-slice check-targets-top check-flat-timing port-budgets

# Everything that can run. The top's checks wait for its routed netlist.
CHECKS_NOW := check-scan-slice check-reset-x check-targets-slice
CHECKS_TOP := check-scan-top check-targets-top check-flat-timing

checks:
	@failed=0; \
	for target in $(CHECKS_NOW); do $(MAKE) --no-print-directory $$target || failed=1; done; \
	for target in $(CHECKS_TOP); do \
	  if [ -s $(TOP_FINAL_NETLIST) ]; then $(MAKE) --no-print-directory $$target || failed=1; \
	  else echo "WAIT $$target: $(TOP_FINAL_NETLIST) does not exist yet"; fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Scan shift through every chain of a stitched netlist. The chain table comes
# from the netlist itself; the bench shifts a walking one, an alternating
# pattern and hashed bits through every chain with scan_en and scan_mode high
# and both clocks at 100 MHz, and compares every bit that leaves.

# $(call scan_shift,check,top module,netlists)
define scan_shift
	@$(call need,$(3) $(CELL_MODELS) $(SRAM_MODELS),$(1))
	@rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1)
	@number=0; for netlist in $(3); do \
	  number=$$((number + 1)); $(call rvt_copy,$$netlist,$(CHECKS_DIR)/$(1)/netlist_$$number.v); \
	done
	@$(PYTHON_EXE) scripts/scan_chains.py --top $(2) --table $(CHECKS_DIR)/$(1)/chains.memh \
	  --wrapper $(CHECKS_DIR)/$(1)/scan_dut.v --report $(CHECKS_DIR)/$(1)/chains.rpt \
	  $(CHECKS_DIR)/$(1)/netlist_*.v
	@chains=$$(wc -l < $(CHECKS_DIR)/$(1)/chains.memh); status=0; \
	$(call check_sim,scan_shift_tb,$(CHECKS_DIR)/$(1)/shift.log,CHAINS=$$chains,,scripts/scan_shift_tb.sv \
	  $(CHECKS_DIR)/$(1)/scan_dut.v $(CHECKS_DIR)/$(1)/netlist_*.v $(SRAM_MODELS) $(CELL_MODELS),+chains=$(CHECKS_DIR)/$(1)/chains.memh) \
	  || status=$$?; \
	grep -E '^(FIGURE|SCAN FAIL)' $(CHECKS_DIR)/$(1)/shift.log || true; \
	if $(call verdict,$(CHECKS_DIR)/$(1)/shift.log,^SCAN PASS,^SCAN FAIL); then \
	  echo "PASS $(1): $$chains chains of $(2) shifted and read back as their order gives"; \
	else \
	  tail -5 $(CHECKS_DIR)/$(1)/shift.log; echo "FAIL $(1): see $(CHECKS_DIR)/$(1)/shift.log"; exit 1; \
	fi
endef

check-scan-slice:
	$(call scan_shift,scan-slice,counter_slice,$(SLICE_FINAL_NETLIST))

check-scan-top:
	$(call scan_shift,scan-top,counter_engine,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))

# ---------------------------------------------------------------------------
# Unknown control outputs after reset. The engine starts from X in every
# register and SRAM word, both resets are asserted and released, and traffic
# runs for 1,200 cycles while every valid, ready and scan_out must be 0 or 1.
# It runs on the RTL, with the slices as synthesized, as routed, and on the
# routed top once there is one.

RESET_X_DIR := $(CHECKS_DIR)/reset-x
RESET_X_FILELIST ?= rtl/top.f

# $(call reset_x_run,name,file lists,files)
define reset_x_run
	status=0; \
	$(call check_sim,reset_x_tb,$(RESET_X_DIR)/$(1).log,,$(2),$(3) scripts/reset_x_tb.sv,) || status=$$?; \
	{ grep '^RESET X FAIL' $(RESET_X_DIR)/$(1).log || true; } | sed -n '1,3s/^/$(1): /p'; \
	{ grep '^FIGURE' $(RESET_X_DIR)/$(1).log || true; } | sed 's/^/$(1): /'; \
	if $(call verdict,$(RESET_X_DIR)/$(1).log,^RESET X PASS,^RESET X FAIL); then \
	  echo "PASS reset-x $(1)"; \
	else \
	  echo "FAIL reset-x $(1): see $(RESET_X_DIR)/$(1).log"; failed=1; \
	fi;
endef

check-reset-x:
	@$(call need,$(SLICE_SYNTH_NETLIST) $(SLICE_FINAL_NETLIST) $(CELL_MODELS),reset-x)
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@grep -v '/slice/' $(RESET_X_FILELIST) > $(RESET_X_DIR)/top_logic.f
	@$(call rvt_copy,$(SLICE_SYNTH_NETLIST),$(RESET_X_DIR)/slice_synth.v)
	@$(call rvt_copy,$(SLICE_FINAL_NETLIST),$(RESET_X_DIR)/slice_final.v)
	@failed=0; \
	$(call reset_x_run,rtl,$(RESET_X_FILELIST) rtl/models.f,$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v) \
	$(call reset_x_run,slice-synthesized,$(RESET_X_DIR)/top_logic.f rtl/models.f,$(RESET_X_DIR)/slice_synth.v $(CELL_MODELS)) \
	$(call reset_x_run,slice-routed,$(RESET_X_DIR)/top_logic.f rtl/models.f,$(RESET_X_DIR)/slice_final.v $(CELL_MODELS)) \
	if [ -s $(TOP_FINAL_NETLIST) ]; then \
	  $(call rvt_copy,$(TOP_FINAL_NETLIST),$(RESET_X_DIR)/top_final.v); \
	  $(call reset_x_run,top-routed,rtl/models.f,$(RESET_X_DIR)/top_final.v $(RESET_X_DIR)/slice_final.v $(CELL_MODELS)) \
	else \
	  echo "WAIT reset-x top-routed: $(TOP_FINAL_NETLIST) does not exist yet"; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Layout targets of the routed slice

# Utilization is read by the floorplan check, run again on the routed
# database. The final one holds the fill, which would count as cells. The
# specification asks for 53%, and we allow one point either way: the outline
# moves in steps of the macro grid, and one step of 2.16 um in height moves
# utilization by 0.7 point.
SLICE_UTILIZATION := 53
SLICE_UTILIZATION_TOLERANCE := 1
MAX_SLVT_PERCENT := 35
TARGETS_SLICE_DIR := $(CHECKS_DIR)/targets-slice

check-targets-slice:
	@$(call need,$(SLICE_ROUTED_DB) $(SLICE_FINAL_DB) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF),targets-slice)
	@rm -rf $(TARGETS_SLICE_DIR) && mkdir -p $(TARGETS_SLICE_DIR)
	@failed=0; status=0; \
	CHECK_DB=$(SLICE_ROUTED_DB) $(SLICE_LAYOUT_ENV) \
	  $(call check_layout,scripts/check_floorplan.tcl,$(TARGETS_SLICE_DIR)/floorplan.log) || status=$$?; \
	grep -E '^(PASS|FAIL)' $(TARGETS_SLICE_DIR)/floorplan.log | sed 's/^/routed floorplan: /'; \
	if ! $(call verdict,$(TARGETS_SLICE_DIR)/floorplan.log,^check_floorplan: all passed,^FAIL); then \
	  echo "FAIL routed-floorplan: see $(TARGETS_SLICE_DIR)/floorplan.log"; failed=1; \
	fi; \
	utilization=$$(sed -n -E 's/^(PASS|FAIL) utilization: ([0-9.]+)% .*/\2/p' $(TARGETS_SLICE_DIR)/floorplan.log); \
	if [ -z "$$utilization" ]; then \
	  echo "FAIL slice-utilization: no utilization line in $(TARGETS_SLICE_DIR)/floorplan.log"; failed=1; \
	else \
	  echo "FIGURE slice_utilization $$utilization % (cells, taps and macros over the core, routed)"; \
	  if awk -v value=$$utilization -v target=$(SLICE_UTILIZATION) -v tolerance=$(SLICE_UTILIZATION_TOLERANCE) \
	    'BEGIN { exit !(value >= target - tolerance && value <= target + tolerance) }'; then \
	    echo "PASS slice-utilization: $$utilization%, within $(SLICE_UTILIZATION_TOLERANCE) point of $(SLICE_UTILIZATION)%"; \
	  else \
	    echo "FAIL slice-utilization: $$utilization%, more than $(SLICE_UTILIZATION_TOLERANCE) point from $(SLICE_UTILIZATION)%"; failed=1; \
	  fi; \
	fi; \
	status=0; tclsh flow/common/cell_counts.tcl $(SLICE_FINAL_NETLIST) $(MAX_SLVT_PERCENT) > $(TARGETS_SLICE_DIR)/cells.rpt || status=$$?; \
	share=$$(sed -n -E 's/^(FAIL: )?SLVT share ([0-9.]+)%.*/\2/p' $(TARGETS_SLICE_DIR)/cells.rpt); \
	if [ -z "$$share" ]; then \
	  tail -3 $(TARGETS_SLICE_DIR)/cells.rpt; echo "FAIL slice-slvt: no share in $(TARGETS_SLICE_DIR)/cells.rpt"; failed=1; \
	else \
	  echo "FIGURE slvt_share_slice $$share % of $$(awk '$$1 == "standard" { print $$2 }' $(TARGETS_SLICE_DIR)/cells.rpt) cells"; \
	  if [ $$status -eq 0 ]; then echo "PASS slice-slvt: $$share%, limit $(MAX_SLVT_PERCENT)%"; \
	  else echo "FAIL slice-slvt: $$share%, limit $(MAX_SLVT_PERCENT)%"; failed=1; fi; \
	fi; \
	status=0; \
	TARGET_LEVEL=slice TARGET_DB=$(SLICE_FINAL_DB) TARGET_SDC=$(SLICE_SDC) TARGET_SPEF=$(SLICE_FINAL_SPEF) \
	TARGET_LIBS='$(LIBS_SS) $(MACRO_LIBS)' \
	  $(call check_layout,scripts/check_targets.tcl,$(TARGETS_SLICE_DIR)/targets.log) || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE)' $(TARGETS_SLICE_DIR)/targets.log; \
	if ! $(call verdict,$(TARGETS_SLICE_DIR)/targets.log,^check_targets slice: all,^FAIL); then \
	  tail -3 $(TARGETS_SLICE_DIR)/targets.log; echo "FAIL slice-clock: see $(TARGETS_SLICE_DIR)/targets.log"; failed=1; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Layout targets of the routed top: outline, channels, pins, SLVT share and
# the clock against the slices. The slices' insertion comes from the slice's
# own check, which must have run.
TARGETS_TOP_DIR := $(CHECKS_DIR)/targets-top

check-targets-top:
	@$(call need,$(TOP_FINAL_DB) $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(SLICE_LIB_SS),targets-top)
	@rm -rf $(TARGETS_TOP_DIR) && mkdir -p $(TARGETS_TOP_DIR)
	@failed=0; \
	slice_insertion=$$(awk '$$1 == "FIGURE" && $$2 == "clk_insertion_ss" { print $$4 }' $(TARGETS_SLICE_DIR)/targets.log 2>/dev/null); \
	status=0; \
	TARGET_LEVEL=top TARGET_DB=$(TOP_FINAL_DB) TARGET_SDC=$(TOP_SDC) \
	TARGET_SPEF=$(wildcard $(TOP_FINAL_SPEF)) TARGET_SLICE_INSERTION=$$slice_insertion \
	TARGET_LIBS='$(LIBS_SS) $(MACRO_LIBS) $(SLICE_LIB_SS)' \
	  $(call check_layout,scripts/check_targets.tcl,$(TARGETS_TOP_DIR)/targets.log) || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE)' $(TARGETS_TOP_DIR)/targets.log; \
	if ! $(call verdict,$(TARGETS_TOP_DIR)/targets.log,^check_targets top: all,^FAIL); then \
	  tail -3 $(TARGETS_TOP_DIR)/targets.log; echo "FAIL top-targets: see $(TARGETS_TOP_DIR)/targets.log"; failed=1; \
	fi; \
	status=0; tclsh flow/common/cell_counts.tcl $(TOP_FINAL_NETLIST) $(MAX_SLVT_PERCENT) $(SLICE) > $(TARGETS_TOP_DIR)/cells.rpt || status=$$?; \
	tclsh flow/common/cell_counts.tcl $(SLICE_FINAL_NETLIST) > $(TARGETS_TOP_DIR)/slice_cells.rpt || status=1; \
	share=$$(sed -n -E 's/^(FAIL: )?SLVT share ([0-9.]+)%.*/\2/p' $(TARGETS_TOP_DIR)/cells.rpt); \
	engine=$$(awk '$$1 == "standard" { total[FILENAME] = $$2 } $$1 == "SLVT" && $$2 ~ /^[0-9]+$$/ { slvt[FILENAME] = $$2 } \
	  END { top = "$(TARGETS_TOP_DIR)/cells.rpt"; slice = "$(TARGETS_TOP_DIR)/slice_cells.rpt"; \
	        if (total[top] && total[slice]) printf "%.1f", 100 * (slvt[top] + 8 * slvt[slice]) / (total[top] + 8 * total[slice]) }' \
	  $(TARGETS_TOP_DIR)/cells.rpt $(TARGETS_TOP_DIR)/slice_cells.rpt); \
	if [ -z "$$share" ] || [ -z "$$engine" ]; then \
	  echo "FAIL top-slvt: no share in $(TARGETS_TOP_DIR)/cells.rpt"; failed=1; \
	else \
	  echo "FIGURE slvt_share_top $$share % of the top's own cells"; \
	  echo "FIGURE slvt_share_engine $$engine % of the top and eight slices"; \
	  if [ $$status -eq 0 ] && awk -v value=$$engine -v limit=$(MAX_SLVT_PERCENT) 'BEGIN { exit !(value <= limit) }'; then \
	    echo "PASS top-slvt: $$share% at the top, $$engine% over the engine, limit $(MAX_SLVT_PERCENT)%"; \
	  else echo "FAIL top-slvt: $$share% at the top, $$engine% over the engine, limit $(MAX_SLVT_PERCENT)%"; failed=1; fi; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy in func mode, at SS and FF: the top's
# netlist linked with the slices' netlist, the flow's parasitics of the top
# and of each slice instance. Sign-off extracts its own.
FLAT_DIR := $(CHECKS_DIR)/flat-timing

check-flat-timing:
	@$(call need,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF),flat-timing)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in SS FF; do \
	  status=0; \
	  FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  FLAT_SLICE_SPEF=$(SLICE_FINAL_SPEF) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_SDC=$(TOP_SDC) \
	    $(call check_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$$corner.log) || status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE)' $(FLAT_DIR)/flat_timing_$$corner.log; \
	  if ! $(call verdict,$(FLAT_DIR)/flat_timing_$$corner.log,^flat_timing: all passed,^FAIL); then \
	    tail -2 $(FLAT_DIR)/flat_timing_$$corner.log; echo "FAIL flat-timing $$corner: see $(FLAT_DIR)/flat_timing_$$corner.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Port budgets of the slice as the flat engine meets them, in func mode and
# for the scan chains in shift mode, at SS and FF. Each corner and mode times
# the slice alone by its own constraints first, then the flat engine as flat
# timing reads it. A figure, not a check: it fails only when a pin or an
# interface cannot be timed.
BUDGETS_DIR := $(CHECKS_DIR)/port-budgets

port-budgets:
	@$(call need,$(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF) $(SLICE_SDC) $(TOP_SDC),port-budgets)
	@rm -rf $(BUDGETS_DIR) && mkdir -p $(BUDGETS_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    for level in slice flat; do \
	      log=$(BUDGETS_DIR)/$${level}_$${mode}_$$corner.log; status=0; \
	      BUDGET_LEVEL=$$level BUDGET_MODE=$$mode BUDGET_SLICE_SDC=$(SLICE_SDC) FLAT_CORNER=$$corner FLAT_DIR=$(BUDGETS_DIR) \
	      FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) FLAT_SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	      FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_SDC=$(TOP_SDC) \
	        $(call check_layout,scripts/port_budgets.tcl,$$log) || status=$$?; \
	      grep -E '^(PASS|FAIL|FIGURE)' $$log || true; \
	      if ! $(call verdict,$$log,^port_budgets: all passed,^FAIL); then \
	        tail -2 $$log; echo "FAIL port-budgets $$level $$mode $$corner: see $$log"; failed=1; break; \
	      fi; \
	    done; \
	  done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Placed cells of each routed level by kind (logic, taps, clock tree, hold,
# repeaters, spares), and the engine's total of the top and eight slices. A
# figure, not a check: it fails only when a level cannot be read.
CELLS_DIR := $(CHECKS_DIR)/cells

.PHONY: report-cells
report-cells:
	@$(call need,$(SLICE_FINAL_DB) $(TOP_FINAL_DB),report-cells)
	@rm -rf $(CELLS_DIR) && mkdir -p $(CELLS_DIR)
	@for level in slice top; do \
	  db=$$([ $$level = slice ] && echo $(SLICE_FINAL_DB) || echo $(TOP_FINAL_DB)); \
	  CELL_SPLIT_DB=$$db CELL_SPLIT_LEVEL=$$level \
	    $(call check_layout,scripts/cell_split.tcl,$(CELLS_DIR)/$$level.log) || { tail -3 $(CELLS_DIR)/$$level.log; exit 1; }; \
	  grep '^FIGURE' $(CELLS_DIR)/$$level.log; \
	done; \
	awk '$$1 == "FIGURE" && $$2 == "cells_slice_total" { slice = $$3 } $$1 == "FIGURE" && $$2 == "cells_top_total" { top = $$3 } \
	  END { if (slice == "" || top == "") { print "FAIL report-cells: a total is missing"; exit 1 } \
	  printf "FIGURE cells_engine_total %d (top %d and 8 slices of %d)\n", top + 8 * slice, top, slice }' \
	  $(CELLS_DIR)/slice.log $(CELLS_DIR)/top.log
