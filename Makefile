# Access-counter engine build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 8

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram7_64x28
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

# $(call cell_libs,corner): the cell Liberty files of every threshold, LVT first
cell_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call cell_libs,SS)
LIBS_TT := $(call cell_libs,TT)
LIBS_FF := $(call cell_libs,FF)

# Cells kept out of synthesis and repair. The fractional sizes crowd the pins on
# M1, and DFFHQx4 has no scan twin. Scan flops and clock gates come in by the
# floorplan's swap and by the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Port budgets in the constraints come from the sign-off's helper.
SIGNOFF_SDC_DIR := /opt/signoff

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include ci.mk
include checks.mk
include tools/checks.mk

# Content stamps. A stage reruns when the bytes of its inputs or its settings
# change, never because a checkout touched their dates.
# $(call stamp,input files,settings)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Layout scripts read these.
export PLATFORM_DIR TECH_LEF THREADS FLOW_HOOKS
export CELL_LEFS := $(CELL_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export FLOW_LIBS_SS := $(LIBS_SS) $(MACRO_LIBS)
export FLOW_LIBS_TT := $(LIBS_TT) $(MACRO_LIBS)
export FLOW_LIBS_FF := $(LIBS_FF) $(MACRO_LIBS)
export DONT_USE := $(DONT_USE)

# ---------------------------------------------------------------------------
# counter_slice

SLICE := counter_slice
SLICE_DIR := $(BUILD)/slice
SLICE_FILELIST := rtl/slice.f
SLICE_SDC := constraints/counter_slice.sdc
SLICE_SOURCES = $(shell sed -e 's@#.*@@' -e 's@//.*@@' -e '/^[+-]/d' $(SLICE_FILELIST) 2>/dev/null)
SLICE_BLACKBOXES := $(MACROS)
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_LAYOUT_ENV = SLICE_SDC=$(SLICE_SDC) SLICE_DIR=$(SLICE_DIR)

.PHONY: synth-slice floorplan-slice place-slice slice-abstract picture-slice check-floorplan-slice clean-slice

synth-slice: $(SLICE_DIR)/synth.v $(SLICE_DIR)/synth_counts.rpt
floorplan-slice: $(SLICE_DIR)/floorplan.odb
place-slice: $(SLICE_DIR)/place.odb
slice-abstract: $(SLICE_DIR)/$(SLICE).lef
picture-slice: $(SLICE_DIR)/place.png

# Synthesis, with the cell counts and the SLVT share, which must stay at or
# under 35% of the cells
$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,$(SLICE_FILELIST) $(SLICE_SOURCES) $(SLICE_SDC) $(SYNTH_INPUTS) flow/common/cell_counts.tcl,$(SYNTH_VERSION) $(DONT_USE) $(MACROS))

$(SLICE_DIR)/synth.v $(SLICE_DIR)/synth_counts.rpt &: $(SLICE_DIR)/synth.stamp
	$(call synthesize,$(SLICE),$(SLICE_FILELIST),$(SLICE_SDC),$(SLICE_DIR),$(SLICE_BLACKBOXES),)
	tclsh flow/common/cell_counts.tcl $(SLICE_DIR)/synth.v 35 > $(SLICE_DIR)/synth_counts.rpt \
	  || { cat $(SLICE_DIR)/synth_counts.rpt; exit 1; }
	sed -n '2,13p;$$p' $(SLICE_DIR)/synth_counts.rpt

# Floorplan: outline, macros, taps, pins, power grid and scan flops
SLICE_FLOORPLAN_SCRIPTS := flow/slice/floorplan.tcl flow/slice/power_grid.tcl flow/common/scan_swap.tcl $(SLICE_SETTINGS)

$(SLICE_DIR)/floorplan.stamp: FORCE $(SLICE_DIR)/synth.v
	$(call stamp,$(SLICE_DIR)/synth.v $(SLICE_SDC) $(SLICE_FLOORPLAN_SCRIPTS) $(wildcard $(FLOW_HOOKS)/floorplan*.tcl) $(CELL_LEFS) $(MACRO_LEFS) $(TECH_LEF),$(PNR_VERSION))

$(SLICE_DIR)/floorplan.odb $(SLICE_DIR)/floorplan.def &: $(SLICE_DIR)/floorplan.stamp
	$(SLICE_LAYOUT_ENV) $(call layout,flow/slice/floorplan.tcl,$(SLICE_DIR)/floorplan.log)

# Placement, scan stitching and placed timing
SLICE_PLACE_SCRIPTS := flow/slice/place.tcl flow/slice/spares.tcl flow/common/scan_stitch.tcl flow/common/timing_report.tcl $(SLICE_SETTINGS)

$(SLICE_DIR)/place.stamp: FORCE $(SLICE_DIR)/floorplan.odb
	$(call stamp,$(SLICE_DIR)/floorplan.odb $(SLICE_SDC) $(SLICE_PLACE_SCRIPTS) $(wildcard $(FLOW_HOOKS)/place*.tcl),$(PNR_VERSION))

$(SLICE_DIR)/place.odb $(SLICE_DIR)/place.def &: $(SLICE_DIR)/place.stamp
	$(SLICE_LAYOUT_ENV) $(call layout,flow/slice/place.tcl,$(SLICE_DIR)/place.log)
	grep -A3 '^Placed timing' $(SLICE_DIR)/place_timing.rpt

# Abstract for the top
$(SLICE_DIR)/abstract.stamp: FORCE $(SLICE_DIR)/final.odb
	$(call stamp,$(SLICE_DIR)/final.odb flow/slice/abstract.tcl,$(PNR_VERSION))

$(SLICE_DIR)/$(SLICE).lef: $(SLICE_DIR)/abstract.stamp
	$(SLICE_LAYOUT_ENV) $(call layout_script,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract.log)

# Picture, drawn by OpenROAD from the DEF
$(SLICE_DIR)/picture.stamp: FORCE $(SLICE_DIR)/place.def
	$(call stamp,$(SLICE_DIR)/place.def flow/common/picture.tcl,$(shell openroad -version 2>/dev/null))

$(SLICE_DIR)/place.png: $(SLICE_DIR)/picture.stamp
	PICTURE_DEF=$(SLICE_DIR)/place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(SLICE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }
	test -s $@

# Floorplan and scan targets on the placed slice
check-floorplan-slice: $(SLICE_DIR)/place.odb
	CHECK_DB=$< $(SLICE_LAYOUT_ENV) $(call layout_script,scripts/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log)
	grep -E '^(PASS|FAIL|check_floorplan)' $(SLICE_DIR)/check_floorplan.log

clean-slice:
	rm -rf $(SLICE_DIR)

# Slice back end: clock tree, routing, fill, GDS and the views for the top.
# Hold is repaired at SS and FF, so these stages read both corners.
SLICE_BACK_SCRIPTS := flow/common/corners.tcl flow/common/timing_report.tcl flow/common/stage_report.tcl $(SLICE_SETTINGS)
SLICE_BACK_LIBS := $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS)
PYTHON_EXE ?= python3

.PHONY: cts-slice route-slice final-slice gds-slice slice-views

cts-slice: $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.odb
gds-slice: $(SLICE_DIR)/final.gds
slice-views: $(SLICE_DIR)/$(SLICE).lef $(foreach corner,SS TT FF,$(SLICE_DIR)/$(SLICE)_$(corner).lib) \
  $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_DIR)/$(SLICE).sdc $(foreach mode,func shift,$(SLICE_DIR)/$(SLICE)_$(mode).sdc)

# Clock tree and the timing repair behind it
$(SLICE_DIR)/cts.stamp: FORCE $(SLICE_DIR)/place.odb
	$(call stamp,$(SLICE_DIR)/place.odb $(SLICE_SDC) flow/slice/cts.tcl $(SLICE_BACK_SCRIPTS) $(SLICE_BACK_LIBS) $(wildcard $(FLOW_HOOKS)/cts*.tcl),$(PNR_VERSION))

$(SLICE_DIR)/cts.odb $(SLICE_DIR)/cts.def &: $(SLICE_DIR)/cts.stamp
	$(SLICE_LAYOUT_ENV) $(call layout,flow/slice/cts.tcl,$(SLICE_DIR)/cts.log,$(BACK_END_ALLOW))
	sed -n '1,4p' $(SLICE_DIR)/cts_timing.rpt
	grep -A4 '^Slack by corner' $(SLICE_DIR)/cts_timing.rpt

# Global and detailed routing
$(SLICE_DIR)/route.stamp: FORCE $(SLICE_DIR)/cts.odb
	$(call stamp,$(SLICE_DIR)/cts.odb $(SLICE_SDC) flow/slice/route.tcl $(SLICE_BACK_SCRIPTS) $(wildcard $(FLOW_HOOKS)/route*.tcl),$(PNR_VERSION))

$(SLICE_DIR)/route.odb $(SLICE_DIR)/route.def &: $(SLICE_DIR)/route.stamp
	$(SLICE_LAYOUT_ENV) $(call layout,flow/slice/route.tcl,$(SLICE_DIR)/route.log,$(BACK_END_ALLOW))
	grep -A4 '^Slack by corner' $(SLICE_DIR)/route_timing.rpt

# Fill, final database, DEF, netlist, parasitics and the constraints as
# timed behind the tree
$(SLICE_DIR)/final.stamp: FORCE $(SLICE_DIR)/route.odb
	$(call stamp,$(SLICE_DIR)/route.odb $(SLICE_SDC) flow/slice/final.tcl $(SLICE_BACK_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(FLOW_HOOKS)/final*.tcl),$(PNR_VERSION))

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_DIR)/$(SLICE).sdc &: $(SLICE_DIR)/final.stamp
	$(SLICE_LAYOUT_ENV) $(call layout,flow/slice/final.tcl,$(SLICE_DIR)/final.log,$(BACK_END_ALLOW))
	grep -A4 '^Slack by corner' $(SLICE_DIR)/final_timing.rpt

# GDS: the DEF merged with the cell layouts by KLayout. The SRAMs have no
# layout in the kit and stay empty cells. The platform's layer map puts the
# DEF's pins on datatype 251, and they are copied to the drawn metal (0).
SLICE_CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
SLICE_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_GDS_OPTIONS := --allow-empty 'fakeram.*' --pin-datatype 251

$(SLICE_DIR)/gds.stamp: FORCE $(SLICE_DIR)/final.def
	$(call stamp,$(SLICE_DIR)/final.def flow/common/merge_gds.py $(SLICE_CELL_GDS) $(SLICE_LAYER_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SLICE_GDS_OPTIONS) $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.stamp
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(SLICE_DIR)/final.def --tech $(SLICE_LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE_GDS_OPTIONS) \
	  --out $@ > $(SLICE_DIR)/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/gds.log; exit 1; }
	tail -3 $(SLICE_DIR)/gds.log

# Timing views, one corner a session, from the constraints without the
# driving cell, which the model would count into every arc
$(SLICE_DIR)/views.stamp: FORCE $(SLICE_DIR)/final.odb
	$(call stamp,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/slice/views.tcl $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(MACRO_LIBS),$(PNR_VERSION))

$(SLICE_DIR)/$(SLICE)_%.lib: $(SLICE_DIR)/views.stamp
	sed '/^[[:space:]]*set_driving_cell/d' $(SLICE_SDC) > $(SLICE_DIR)/views_$*.sdc
	VIEW_CORNER=$* VIEW_SDC=$(SLICE_DIR)/views_$*.sdc $(SLICE_LAYOUT_ENV) \
	  $(call layout_script,flow/slice/views.tcl,$(SLICE_DIR)/views_$*.log)

# Constraints of each sign-off mode, written out plain on the final layout
MODE_SDC_SCRIPT := flow/common/mode_sdc.tcl
# $(call mode_sdc,database,parasitics,constraints,extra libraries,mode,out)
define mode_sdc
	SDC_DB=$(1) SDC_SPEF=$(2) SDC_SOURCE=$(3) SDC_EXTRA_LIBS='$(4)' SDC_MODE=$(5) SDC_OUT=$(6) \
	  $(call layout_script,$(MODE_SDC_SCRIPT),$(basename $(6))_sdc.log)
endef

$(SLICE_DIR)/mode_sdc.stamp: FORCE $(SLICE_DIR)/final.odb
	$(call stamp,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) $(MODE_SDC_SCRIPT) $(LIBS_SS) $(MACRO_LIBS),$(PNR_VERSION))

$(SLICE_DIR)/$(SLICE)_func.sdc $(SLICE_DIR)/$(SLICE)_shift.sdc: $(SLICE_DIR)/$(SLICE)_%.sdc: $(SLICE_DIR)/mode_sdc.stamp
	$(call mode_sdc,$(SLICE_DIR)/final.odb,$(SLICE_DIR)/final.spef,$(SLICE_SDC),,$*,$@)

# ---------------------------------------------------------------------------
# counter_engine, with the slices as hardened blocks

TOP := counter_engine
TOP_DIR := $(BUILD)/top
TOP_FILELIST := rtl/top.f
TOP_SDC := constraints/counter_engine.sdc
TOP_SOURCES = $(shell sed -e 's@#.*@@' -e 's@//.*@@' -e '/^[+-]/d' $(TOP_FILELIST) 2>/dev/null)
TOP_SETTINGS := flow/top/settings.tcl
SLICE_LEF := $(SLICE_DIR)/$(SLICE).lef
SLICE_LIB_SS := $(SLICE_DIR)/$(SLICE)_SS.lib
SLICE_LIB_FF := $(SLICE_DIR)/$(SLICE)_FF.lib

# Budget models of the slice, which the top's placement, tree and routing
# stages time it by: its views at SS and FF with each port moved by the slack
# that the slice alone has under its budgets (flow/top/budget_model.py). The
# slacks come from the routed slice by its own constraints, in func mode for
# every port and in shift mode for the scan ports' hold.
SLICE_BUDGET_DIR := $(SLICE_DIR)/budget_model
SLICE_BUDGET_LIBS := $(foreach corner,SS FF,$(foreach kind,max min,$(SLICE_BUDGET_DIR)/$(SLICE)_$(corner)_$(kind).lib))
SLICE_BUDGET_ENV = SLICE_BUDGET_SS_MAX=$(SLICE_BUDGET_DIR)/$(SLICE)_SS_max.lib SLICE_BUDGET_SS_MIN=$(SLICE_BUDGET_DIR)/$(SLICE)_SS_min.lib \
  SLICE_BUDGET_FF_MAX=$(SLICE_BUDGET_DIR)/$(SLICE)_FF_max.lib SLICE_BUDGET_FF_MIN=$(SLICE_BUDGET_DIR)/$(SLICE)_FF_min.lib

$(SLICE_BUDGET_DIR)/budget_model.stamp: FORCE $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_LIB_SS) $(SLICE_LIB_FF)
	$(call stamp,$(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) scripts/port_budgets.tcl flow/top/budget_model.py $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS),$(PNR_VERSION))

$(SLICE_BUDGET_LIBS) &: $(SLICE_BUDGET_DIR)/budget_model.stamp
	@for mode in func shift; do for corner in SS FF; do \
	  log=$(SLICE_BUDGET_DIR)/slice_$${mode}_$$corner.log; \
	  BUDGET_LEVEL=slice BUDGET_MODE=$$mode BUDGET_SLICE_SDC=$(SLICE_SDC) FLAT_CORNER=$$corner FLAT_DIR=$(SLICE_BUDGET_DIR) \
	  FLAT_SLICE_NETLIST=$(SLICE_DIR)/final.v FLAT_SLICE_SPEF=$(SLICE_DIR)/final.spef \
	    $(call check_layout,scripts/port_budgets.tcl,$$log) || { tail -3 $$log; exit 1; }; \
	  grep -q '^port_budgets: all passed' $$log || { tail -3 $$log; exit 1; }; \
	done; done
	for corner in SS FF; do \
	  python3 flow/top/budget_model.py --lib $(SLICE_DIR)/$(SLICE)_$$corner.lib --kind max \
	    --slacks $(SLICE_BUDGET_DIR)/slice_func_$$corner.tsv --out $(SLICE_BUDGET_DIR)/$(SLICE)_$${corner}_max.lib || exit 1; \
	  python3 flow/top/budget_model.py --lib $(SLICE_DIR)/$(SLICE)_$$corner.lib --kind min \
	    --slacks $(SLICE_BUDGET_DIR)/slice_func_$$corner.tsv --shift-slacks $(SLICE_BUDGET_DIR)/slice_shift_$$corner.tsv \
	    --out $(SLICE_BUDGET_DIR)/$(SLICE)_$${corner}_min.lib || exit 1; \
	done

TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF) $(SLICE_BUDGET_ENV)

# The top's layout always reads the slice's abstract and its SS view.
TOP_LAYOUT_ALLOW =

.PHONY: synth-top floorplan-top place-top picture-top clean-top

synth-top: $(TOP_DIR)/synth.v $(TOP_DIR)/synth_counts.rpt
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/place.png

# Synthesis. The slice stays a black box, timed by its view once there is one.
$(TOP_DIR)/synth.v $(TOP_DIR)/synth_counts.rpt: SYNTH_EXTRA_LIBS = $(wildcard $(SLICE_LIB_SS))

$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(TOP_FILELIST) $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_INPUTS) $(wildcard $(SLICE_LIB_SS)) flow/common/cell_counts.tcl,$(SYNTH_VERSION) $(DONT_USE) $(MACROS) $(SLICE))

$(TOP_DIR)/synth.v $(TOP_DIR)/synth_counts.rpt &: $(TOP_DIR)/synth.stamp
	$(call synthesize,$(TOP),$(TOP_FILELIST),$(TOP_SDC),$(TOP_DIR),$(MACROS) $(SLICE),)
	tclsh flow/common/cell_counts.tcl $(TOP_DIR)/synth.v 35 $(SLICE) > $(TOP_DIR)/synth_counts.rpt \
	  || { cat $(TOP_DIR)/synth_counts.rpt; exit 1; }
	sed -n '2,14p;$$p' $(TOP_DIR)/synth_counts.rpt

# Floorplan
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/power_grid.tcl flow/top/strip.tcl flow/common/scan_swap.tcl $(TOP_SETTINGS)

$(TOP_DIR)/floorplan.stamp: FORCE $(TOP_DIR)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS)
	$(call stamp,$(TOP_DIR)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) $(wildcard $(FLOW_HOOKS)/floorplan*.tcl) $(CELL_LEFS) $(MACRO_LEFS) $(TECH_LEF),$(PNR_VERSION))

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log,$(TOP_LAYOUT_ALLOW))

# Placement
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/strip.tcl flow/top/interface_report.tcl flow/common/scan_stitch.tcl \
  flow/common/timing_report.tcl $(TOP_SETTINGS) $(wildcard $(FLOW_HOOKS)/repair_settings.tcl)

$(TOP_DIR)/place.stamp: FORCE $(TOP_DIR)/floorplan.odb $(SLICE_BUDGET_LIBS)
	$(call stamp,$(TOP_DIR)/floorplan.odb $(SLICE_BUDGET_LIBS) $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(wildcard $(FLOW_HOOKS)/place*.tcl),$(PNR_VERSION))

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/place.tcl,$(TOP_DIR)/place.log,$(TOP_LAYOUT_ALLOW))

# Picture of the placement, drawn by KLayout from the DEF
$(TOP_DIR)/picture.stamp: FORCE $(TOP_DIR)/place.def $(SLICE_LEF)
	$(call stamp,$(TOP_DIR)/place.def $(SLICE_LEF) flow/common/picture_layout.py,$(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(TOP_DIR)/place.png: $(TOP_DIR)/picture.stamp
	PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_BLOCK_LEFS=$(SLICE_LEF) \
	  $(PYTHON_EXE) flow/common/picture_layout.py > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	test -s $@

clean-top:
	rm -rf $(TOP_DIR)

# Top back end: clock tree, routing, fill and GDS, and the bumps for sign-off.
# Hold is repaired at SS and FF, so these stages read both corners, the
# slices by their budget models at each.
TOP_BACK_SCRIPTS := flow/top/corners.tcl flow/common/corners.tcl flow/top/strip.tcl flow/top/interface_report.tcl \
  flow/common/timing_report.tcl flow/common/stage_report.tcl $(TOP_SETTINGS) $(wildcard $(FLOW_HOOKS)/repair_settings.tcl)
TOP_BACK_LIBS := $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS) $(SLICE_BUDGET_LIBS)

.PHONY: cts-top route-top final-top gds-top bumps-top

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb flow/top/bumps.toml
gds-top: $(TOP_DIR)/final.gds
bumps-top: flow/top/bumps.toml

# Clock tree and the timing repair behind it
TOP_CTS_SCRIPTS := flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/scan_restitch.tcl

$(TOP_DIR)/cts.stamp: FORCE $(TOP_DIR)/place.odb $(SLICE_BUDGET_LIBS)
	$(call stamp,$(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_CTS_SCRIPTS) $(TOP_BACK_SCRIPTS) $(TOP_BACK_LIBS) $(wildcard $(FLOW_HOOKS)/top_tree.tcl $(FLOW_HOOKS)/top_reports.tcl),$(PNR_VERSION))

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/cts.tcl,$(TOP_DIR)/cts.log,$(TOP_BACK_END_ALLOW))
	sed -n '1,4p' $(TOP_DIR)/cts_timing.rpt
	grep -A4 '^Slack by corner' $(TOP_DIR)/cts_timing.rpt

# Global and detailed routing, signals on M2 to M7
$(TOP_DIR)/route.stamp: FORCE $(TOP_DIR)/cts.odb
	$(call stamp,$(TOP_DIR)/cts.odb $(TOP_SDC) flow/top/route.tcl $(TOP_BACK_SCRIPTS) $(wildcard $(FLOW_HOOKS)/route_repair.tcl $(FLOW_HOOKS)/top_reports.tcl),$(PNR_VERSION))

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/route.tcl,$(TOP_DIR)/route.log,$(TOP_BACK_END_ALLOW))
	grep -A4 '^Slack by corner' $(TOP_DIR)/route_timing.rpt

# Fill, final database, DEF, netlist and parasitics
$(TOP_DIR)/final.stamp: FORCE $(TOP_DIR)/route.odb
	$(call stamp,$(TOP_DIR)/route.odb $(TOP_SDC) flow/top/final.tcl $(TOP_BACK_SCRIPTS) $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(FLOW_HOOKS)/top_reports.tcl),$(PNR_VERSION))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/$(TOP).sdc &: $(TOP_DIR)/final.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/final.tcl,$(TOP_DIR)/final.log,$(TOP_BACK_END_ALLOW))
	grep -A4 '^Slack by corner' $(TOP_DIR)/final_timing.rpt

# GDS: the DEF merged with the cell layouts and the slice's own GDS, which
# replaces its abstract in each of the eight places
$(TOP_DIR)/gds.stamp: FORCE $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds
	$(call stamp,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/common/merge_gds.py $(SLICE_CELL_GDS) $(SLICE_LAYER_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF),$(SLICE_GDS_OPTIONS) $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(TOP_DIR)/final.def --tech $(SLICE_LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF) --gds $(SLICE_CELL_GDS) \
	  --blocks $(SLICE_DIR)/final.gds $(SLICE_GDS_OPTIONS) \
	  --out $@ > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -3 $(TOP_DIR)/gds.log

# Hand-off views of the top: abstract, a timing view for each corner (one
# corner a session, from the constraints without the driving cell, and the
# slices' view of that corner), netlist, parasitics and constraints
.PHONY: top-views views

SLICE_LIB_TT := $(SLICE_DIR)/$(SLICE)_TT.lib
top-views: $(TOP_DIR)/$(TOP).lef $(foreach corner,SS TT FF,$(TOP_DIR)/$(TOP)_$(corner).lib) \
  $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/$(TOP).sdc $(foreach mode,func shift,$(TOP_DIR)/$(TOP)_$(mode).sdc)
views: slice-views gds-slice top-views gds-top

$(TOP_DIR)/abstract.stamp: FORCE $(TOP_DIR)/final.odb
	$(call stamp,$(TOP_DIR)/final.odb flow/top/abstract.tcl,$(PNR_VERSION))

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/abstract.stamp
	$(TOP_LAYOUT_ENV) $(call layout_script,flow/top/abstract.tcl,$(TOP_DIR)/abstract.log)

$(TOP_DIR)/views.stamp: FORCE $(TOP_DIR)/final.odb $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) flow/top/views.tcl $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(MACRO_LIBS) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF),$(PNR_VERSION))

$(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/views.stamp
	sed '/^[[:space:]]*set_driving_cell/d' $(TOP_SDC) > $(TOP_DIR)/views_$*.sdc
	VIEW_CORNER=$* VIEW_SDC=$(TOP_DIR)/views_$*.sdc SLICE_LIB_TT=$(SLICE_LIB_TT) $(TOP_LAYOUT_ENV) \
	  $(call layout_script,flow/top/views.tcl,$(TOP_DIR)/views_$*.log)

$(TOP_DIR)/mode_sdc.stamp: FORCE $(TOP_DIR)/final.odb $(SLICE_LIB_SS)
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(MODE_SDC_SCRIPT) $(LIBS_SS) $(MACRO_LIBS) $(SLICE_LIB_SS),$(PNR_VERSION))

$(TOP_DIR)/$(TOP)_func.sdc $(TOP_DIR)/$(TOP)_shift.sdc: $(TOP_DIR)/$(TOP)_%.sdc: $(TOP_DIR)/mode_sdc.stamp
	$(call mode_sdc,$(TOP_DIR)/final.odb,$(TOP_DIR)/final.spef,$(TOP_SDC),$(SLICE_LIB_SS),$*,$@)

# Supply bumps as the sign-off's source points, remade with each floorplan.
# The sign-off configuration includes the file, so it is kept with the sources.
$(TOP_DIR)/bumps.stamp: FORCE $(TOP_DIR)/floorplan.odb
	$(call stamp,$(TOP_DIR)/floorplan.odb flow/top/bumps.tcl $(TOP_SETTINGS),$(PNR_VERSION))

flow/top/bumps.toml: $(TOP_DIR)/bumps.stamp
	$(TOP_LAYOUT_ENV) $(call layout_script,flow/top/bumps.tcl,$(TOP_DIR)/bumps.log)
	tail -1 $(TOP_DIR)/bumps.log

# Pictures of the routed layouts for the documents, drawn by KLayout from the
# DEFs. picture-readme generates doc/images/counter_engine.png, the README's
# picture of the top, and picture-slice-doc generates doc/images/counter_slice.png,
# the slice in the top's layout document. Both are committed with their generator.
.PHONY: picture-readme picture-slice-doc

picture-readme: $(TOP_DIR)/final.def $(SLICE_LEF)
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_FILE=doc/images/counter_engine.png PICTURE_WIDTH=600 \
	  PICTURE_BLOCK_LEFS=$(SLICE_LEF) \
	  $(PYTHON_EXE) flow/common/picture_layout.py > $(TOP_DIR)/picture_readme.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture_readme.log; exit 1; }
	test -s doc/images/counter_engine.png

picture-slice-doc: $(SLICE_DIR)/final.def
	@mkdir -p doc/images
	PICTURE_DEF=$(SLICE_DIR)/final.def PICTURE_FILE=doc/images/counter_slice.png PICTURE_WIDTH=450 \
	  $(PYTHON_EXE) flow/common/picture_layout.py > $(SLICE_DIR)/picture_doc.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture_doc.log; exit 1; }
	test -s doc/images/counter_slice.png

# Sign-off of the whole design from the sources, the ECO included: every
# level to GDS and its views, the sign-off command on each configuration, and
# the project's own checks. The slice's sign-off and then the ECO slice's run
# beside the top's layout, which needs only the frozen slice's views. Side by
# side, the two slice sign-offs took all 47 GB of the machine and lost two
# synthesis runs to the kernel (run 31). The top reads the slice's report,
# and the ECO top both ECO reports. Each part runs
# whatever the one before gave, and the target fails if any of them failed.
# Every sign-off writes its figures to runs/signoff.csv, which is committed
# after the run.
SIGNOFF_THREADS := 6
.PHONY: signoff

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory slice-views gds-slice || failed=1; \
	$(MAKE) --no-print-directory eco-slice eco-slice-views equiv-eco-slice || failed=1; \
	{ slice_failed=0; \
	  $(SIGNOFF) run signoff/counter_slice.toml -j $(SIGNOFF_THREADS) --record || slice_failed=1; \
	  $(SIGNOFF) run signoff/counter_slice_eco.toml -j $(SIGNOFF_THREADS) --record || slice_failed=1; \
	  exit $$slice_failed; } > $(BUILD)/signoff_slices.log 2>&1 & \
	slice_signoffs=$$!; \
	$(MAKE) --no-print-directory top-views gds-top bumps-top || failed=1; \
	wait $$slice_signoffs || failed=1; \
	cat $(BUILD)/signoff_slices.log; \
	$(SIGNOFF) run signoff/counter_engine.toml -j $(SIGNOFF_THREADS) --record || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory eco-top-gds checks-eco || failed=1; \
	$(SIGNOFF) run signoff/counter_engine_eco.toml -j $(SIGNOFF_THREADS) --record || failed=1; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# The late change as an ECO on the frozen slice

include eco.mk
