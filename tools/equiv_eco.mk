# Equivalence of the ECO slice with the patched RTL, proved by eqcheck. As for
# the placed slice, the checker runs in a real folder, here the ECO's, and
# reads its inputs one level down: equiv/ holds the reference, the netlist and
# the job, synth/synth_stages the hints of the patched RTL's synthesis. This
# file is read at the end of eco.mk, after the ECO's variables.
.PHONY: equiv-eco-slice

equiv-eco-slice: $(ECO_SLICE_DIR)/final.odb $(ECO_SYNTH_DIR)/synth.v
	mkdir -p $(ECO_DIR)/equiv
	rm -f $(ECO_DIR)/equiv/*

# Reference from the patched RTL, without the scan outputs
	$(SYNTH) ref --top $(SLICE) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(SLICE_BLACKBOXES)) \
	  --remove-port scan_out --findings $(ECO_DIR)/equiv/ref.findings -o $(ECO_DIR)/equiv/ref.v \
	  $(shell cat $(ECO_SLICE_FILELIST)) > $(ECO_DIR)/equiv/ref.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/equiv/ref.log; exit 1; }

# ECO netlist, less its scan outputs
	EQUIV_DB=$(ECO_SLICE_DIR)/final.odb EQUIV_NETLIST=$(ECO_DIR)/equiv/eco.v \
	EQUIV_REMOVE_PORTS='scan_out*' EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS) $(ECO_FILLER_CELLS)' \
	  $(call layout_script,tools/equiv_netlist.tcl,$(ECO_DIR)/equiv/netlist.log)

# Job. Scan enable is held at 0.
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	  "  - ['equiv/eco.v', 'equiv/ref.v.boxes']" \
	  "verilog_design1_top: '$(SLICE)'" \
	  "verilog_design2_top: '$(SLICE)'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth/synth_stages']" \
	  "report_json: 'equiv/report.json'" \
	  "log_file: 'equiv/eqcheck.log'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  > $(ECO_DIR)/equiv/job.yaml

# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
	cd $$(realpath $(ECO_DIR)) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	  || { tail -30 equiv/eqcheck.out; exit 1; }
	grep -m1 'Verdict:' $(ECO_DIR)/equiv/eqcheck.out
