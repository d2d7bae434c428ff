# The late change, as an ECO on the frozen slice. The frozen RTL, testbench
# and scripts stay as they are; the patches in eco/ go onto copies in
# build/eco, and the ECO stage works on the routed slice's database.

ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch))
ECO_SLICE_DIR := $(ECO_DIR)/slice
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_SLICE_FILELIST := $(ECO_DIR)/slice.f
ECO_LAYOUT_ENV = SLICE_SDC=$(SLICE_SDC) SLICE_DIR=$(SLICE_DIR) ECO_DIR=$(ECO_SLICE_DIR) ECO_SYNTH=$(ECO_SYNTH_DIR)/synth.v

.PHONY: eco-sources synth-eco-slice eco-slice eco-slice-views eco-top-gds eco-views clean-eco

eco-sources: $(ECO_DIR)/sources.stamp
synth-eco-slice: $(ECO_SYNTH_DIR)/synth.v
eco-slice: $(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.gds
eco-slice-views: $(ECO_SLICE_DIR)/$(SLICE).lef $(foreach corner,SS TT FF,$(ECO_SLICE_DIR)/$(SLICE)_$(corner).lib) \
  $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/final.spef $(ECO_SLICE_DIR)/$(SLICE).sdc \
  $(foreach mode,func shift,$(ECO_SLICE_DIR)/$(SLICE)_$(mode).sdc)
eco-top-gds: $(ECO_TOP_DIR)/final.gds
eco-views: eco-slice eco-slice-views eco-top-gds

# Patched copies of the RTL and the testbench. Each patch applies to the
# repository root, and the copy is made afresh whenever a source or a patch
# changes. The file lists name the copies.
$(ECO_DIR)/patches.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find rtl tb -type f | sort),)

$(ECO_DIR)/sources.stamp: $(ECO_DIR)/patches.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -a rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --forward --quiet < $$patch; done
	for list in slice top models; do sed 's@^rtl/@$(ECO_DIR)/rtl/@' rtl/$$list.f > $(ECO_DIR)/$$list.f; done
	sed 's@^tb/@$(ECO_DIR)/tb/@' tb/bench.f > $(ECO_DIR)/bench.f
	cp $< $@

$(ECO_SLICE_FILELIST): $(ECO_DIR)/sources.stamp

# Synthesis of the patched slice. Its netlist is the reference of the change:
# the ECO copies the changed cones from it, and sign-off compares the ECO
# netlist with it.
$(ECO_SYNTH_DIR)/synth.stamp: FORCE $(ECO_DIR)/sources.stamp
	$(call stamp,$(ECO_DIR)/sources.stamp $(SLICE_SDC) $(SYNTH_INPUTS) flow/common/cell_counts.tcl,$(SYNTH_VERSION) $(DONT_USE) $(MACROS))

$(ECO_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth_counts.rpt &: $(ECO_SYNTH_DIR)/synth.stamp
	$(call synthesize,$(SLICE),$(ECO_SLICE_FILELIST),$(SLICE_SDC),$(ECO_SYNTH_DIR),$(SLICE_BLACKBOXES),)
	tclsh flow/common/cell_counts.tcl $(ECO_SYNTH_DIR)/synth.v 35 > $(ECO_SYNTH_DIR)/synth_counts.rpt \
	  || { cat $(ECO_SYNTH_DIR)/synth_counts.rpt; exit 1; }
	sed -n '2,13p;$$p' $(ECO_SYNTH_DIR)/synth_counts.rpt

clean-eco:
	rm -rf $(ECO_DIR)

# Netlist patch: the nets of the frozen slice that carry the old amount, the
# selected and the saturated counter and hit_word, found by their function,
# and the gates of the change. The script fails unless the patched netlist
# matches the patched RTL's at every register, SRAM input and port in
# simulation.
ECO_PATCH_SCRIPT := flow/slice/eco_patch.py

# Slot and bit pairs of hit_word that the patch drives anew although the
# saturated counter's net would serve. Through the frozen slot multiplexer of
# slot 4, bit 4, the equivalence checker left the SRAMs' write data undecided;
# from hit_word it follows the patched synthesis.
ECO_HIT_WORD := 4:4

$(ECO_SLICE_DIR)/patch.stamp: FORCE $(SLICE_DIR)/final.v $(ECO_SYNTH_DIR)/synth.v
	$(call stamp,$(SLICE_DIR)/final.v $(ECO_SYNTH_DIR)/synth.v $(ECO_PATCH_SCRIPT) $(LIBS_SS),$(ECO_HIT_WORD))

$(ECO_SLICE_DIR)/patch.tcl: $(ECO_SLICE_DIR)/patch.stamp
	$(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --frozen $(SLICE_DIR)/final.v --patched $(ECO_SYNTH_DIR)/synth.v \
	  --liberty $(LIBS_SS) --hit-word $(ECO_HIT_WORD) --out $@ > $(ECO_SLICE_DIR)/patch.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/patch.log; rm -f $@; exit 1; }
	tail -1 $(ECO_SLICE_DIR)/patch.log

# The ECO stage on the routed slice: the patch, legalization of the added
# cells with every frozen cell locked, routing of the touched nets, fill,
# netlist, parasitics, timing and the list of changed instances.
ECO_SCRIPTS := flow/slice/eco.tcl $(SLICE_BACK_SCRIPTS)

$(ECO_SLICE_DIR)/eco.stamp: FORCE $(SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/patch.tcl
	$(call stamp,$(SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/patch.tcl $(SLICE_SDC) $(ECO_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(FLOW_HOOKS)/eco*.tcl $(FLOW_HOOKS)/route_repair.tcl),$(PNR_VERSION))

$(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/final.spef \
  $(ECO_SLICE_DIR)/$(SLICE).sdc $(ECO_SLICE_DIR)/changes.tsv &: $(ECO_SLICE_DIR)/eco.stamp
	$(ECO_LAYOUT_ENV) $(call layout,flow/slice/eco.tcl,$(ECO_SLICE_DIR)/eco.log,$(BACK_END_ALLOW))
	grep '^ECO:' $(ECO_SLICE_DIR)/eco.log
	grep -A4 '^Slack by corner' $(ECO_SLICE_DIR)/eco_timing.rpt

# GDS of the ECO slice, merged as the frozen slice's
$(ECO_SLICE_DIR)/gds.stamp: FORCE $(ECO_SLICE_DIR)/final.def
	$(call stamp,$(ECO_SLICE_DIR)/final.def flow/common/merge_gds.py $(SLICE_CELL_GDS) $(SLICE_LAYER_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SLICE_GDS_OPTIONS) $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/gds.stamp
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO_SLICE_DIR)/final.def --tech $(SLICE_LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE_GDS_OPTIONS) \
	  --out $@ > $(ECO_SLICE_DIR)/gds.log 2>&1 || { tail -20 $(ECO_SLICE_DIR)/gds.log; exit 1; }
	tail -3 $(ECO_SLICE_DIR)/gds.log

# Abstract and timing views of the ECO slice, made by the frozen slice's
# scripts, one corner a session, from the constraints without the driving cell
$(ECO_SLICE_DIR)/abstract.stamp: FORCE $(ECO_SLICE_DIR)/final.odb
	$(call stamp,$(ECO_SLICE_DIR)/final.odb flow/slice/abstract.tcl,$(PNR_VERSION))

$(ECO_SLICE_DIR)/$(SLICE).lef: $(ECO_SLICE_DIR)/abstract.stamp
	SLICE_SDC=$(SLICE_SDC) SLICE_DIR=$(ECO_SLICE_DIR) $(call layout_script,flow/slice/abstract.tcl,$(ECO_SLICE_DIR)/abstract.log)

$(ECO_SLICE_DIR)/views.stamp: FORCE $(ECO_SLICE_DIR)/final.odb
	$(call stamp,$(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.spef $(SLICE_SDC) flow/slice/views.tcl $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(MACRO_LIBS),$(PNR_VERSION))

$(ECO_SLICE_DIR)/$(SLICE)_%.lib: $(ECO_SLICE_DIR)/views.stamp
	sed '/^[[:space:]]*set_driving_cell/d' $(SLICE_SDC) > $(ECO_SLICE_DIR)/views_$*.sdc
	VIEW_CORNER=$* VIEW_SDC=$(ECO_SLICE_DIR)/views_$*.sdc SLICE_SDC=$(SLICE_SDC) SLICE_DIR=$(ECO_SLICE_DIR) \
	  $(call layout_script,flow/slice/views.tcl,$(ECO_SLICE_DIR)/views_$*.log)

$(ECO_SLICE_DIR)/mode_sdc.stamp: FORCE $(ECO_SLICE_DIR)/final.odb
	$(call stamp,$(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.spef $(SLICE_SDC) $(MODE_SDC_SCRIPT) $(LIBS_SS) $(MACRO_LIBS),$(PNR_VERSION))

$(ECO_SLICE_DIR)/$(SLICE)_func.sdc $(ECO_SLICE_DIR)/$(SLICE)_shift.sdc: $(ECO_SLICE_DIR)/$(SLICE)_%.sdc: $(ECO_SLICE_DIR)/mode_sdc.stamp
	$(call mode_sdc,$(ECO_SLICE_DIR)/final.odb,$(ECO_SLICE_DIR)/final.spef,$(SLICE_SDC),,$*,$@)

# GDS of the frozen top with the ECO slice in its eight places. The top's
# layout is not rerun: its DEF is the frozen one.
$(ECO_TOP_DIR)/gds.stamp: FORCE $(TOP_DIR)/final.def $(ECO_SLICE_DIR)/final.gds
	$(call stamp,$(TOP_DIR)/final.def $(ECO_SLICE_DIR)/final.gds flow/common/merge_gds.py $(SLICE_CELL_GDS) $(SLICE_LAYER_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_SLICE_DIR)/$(SLICE).lef,$(SLICE_GDS_OPTIONS) $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(TOP_DIR)/final.def --tech $(SLICE_LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_SLICE_DIR)/$(SLICE).lef --gds $(SLICE_CELL_GDS) \
	  --blocks $(ECO_SLICE_DIR)/final.gds $(SLICE_GDS_OPTIONS) \
	  --out $@ > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	tail -3 $(ECO_TOP_DIR)/gds.log

# The list of changed instances for the ECO's run record, generated from the
# stage's changes.tsv and committed with its generator
ECO_RECORD := runs/28-slice-eco-changes.rst
.PHONY: eco-record

eco-record: $(ECO_SLICE_DIR)/changes.tsv scripts/eco_changes.py
	$(PYTHON_EXE) scripts/eco_changes.py $(ECO_SLICE_DIR)/changes.tsv \
	  --title "Slice: changed instances of the ECO (run 28)" --out $(ECO_RECORD)

# Sign-off of the ECO at both levels, on the frozen design's top layout and
# views (make signoff runs it as part of the whole). Each part runs whatever
# the one before gave, and the target fails if any of them failed.
.PHONY: signoff-eco checks-eco

signoff-eco:
	@failed=0; \
	$(MAKE) --no-print-directory eco-views equiv-eco-slice || failed=1; \
	$(SIGNOFF) run signoff/counter_slice_eco.toml -j $(SIGNOFF_THREADS) --record || failed=1; \
	$(MAKE) --no-print-directory checks-eco || failed=1; \
	$(SIGNOFF) run signoff/counter_engine_eco.toml -j $(SIGNOFF_THREADS) --record || failed=1; \
	[ $$failed -eq 0 ]

# The project's own checks on the ECO, with the frozen checks' scripts: scan
# shift through the ECO slice and through the engine with it in all eight
# places, and flat timing of the frozen top with the ECO slice at SS and FF
ECO_CHECKS := check-scan-slice check-scan-top check-flat-timing

checks-eco:
	@failed=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target CHECK_SLICE_DIR=$(ECO_SLICE_DIR) CHECKS_DIR=$(ECO_DIR)/checks || failed=1; \
	done; \
	exit $$failed

# Fill has no logic and no timing view, so the netlists for the equivalence
# check leave it out, as they leave out the taps.
ECO_FILLER_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

include tools/equiv_eco.mk
