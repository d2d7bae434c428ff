# Equivalence of the placed slice with its RTL, proved by eqcheck

EQUIV_SLICE_DIR = $(SLICE_DIR)/equiv
EQUIV_LIBS = $(LIBS_SS) $(MACRO_LIBS)
EQUIV_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R
EQUIV_BUDGET_S := 1800

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
# $(call equiv_list,words): a job file list, ['a', 'b']
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach word,$(1),'$(word)'))]

.PHONY: equiv-slice

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real slice folder and reads its inputs one level down:
# equiv/ holds the reference, the netlist and the job, synth_stages/ the hints.
# This file is read before the slice's variables, so the prerequisite is the
# phony stage.
equiv-slice: place-slice
	mkdir -p $(EQUIV_SLICE_DIR)
	rm -f $(EQUIV_SLICE_DIR)/*

# Reference from the RTL, without the scan outputs that the RTL ties off
	$(SYNTH) ref --top $(SLICE) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(SLICE_BLACKBOXES)) \
	  --remove-port scan_out --findings $(EQUIV_SLICE_DIR)/ref.findings -o $(EQUIV_SLICE_DIR)/ref.v \
	  $(SLICE_SOURCES) > $(EQUIV_SLICE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_SLICE_DIR)/ref.log; exit 1; }

# Placed netlist with the chains stitched, less its scan outputs
	EQUIV_DB=$(SLICE_DIR)/place.odb EQUIV_NETLIST=$(EQUIV_SLICE_DIR)/place.v \
	EQUIV_REMOVE_PORTS='scan_out*' EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS)' \
	  $(call layout_script,tools/equiv_netlist.tcl,$(EQUIV_SLICE_DIR)/netlist.log)

# Job. Scan enable is held at 0, so the chains do not count.
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	  "  - ['equiv/place.v', 'equiv/ref.v.boxes']" \
	  "verilog_design1_top: '$(SLICE)'" \
	  "verilog_design2_top: '$(SLICE)'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth_stages']" \
	  "report_json: 'equiv/report.json'" \
	  "log_file: 'equiv/eqcheck.log'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  > $(EQUIV_SLICE_DIR)/job.yaml

# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
	cd $$(realpath $(SLICE_DIR)) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	  || { tail -30 equiv/eqcheck.out; exit 1; }
	grep -m1 'Verdict:' $(EQUIV_SLICE_DIR)/eqcheck.out
