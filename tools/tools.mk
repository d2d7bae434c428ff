# Tool commands that the steps of the Makefile call

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions go into every stage stamp, so a new tool rebuilds the stages.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# Synthesis: $(call synthesize,top,file list,constraints,output folder,black boxes,parameters)
# writes OUT/synth.v, OUT/synth_*.rpt and OUT/synth.log. A level with hardened
# blocks adds their views by target variables SYNTH_EXTRA_LIBS and SYNTH_EXTRA_LEFS.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) $(PLATFORM_DIR)/setRC.tcl
SYNTH_LIBS = $(LIBS_SS) $(MACRO_LIBS) $(SYNTH_EXTRA_LIBS)
SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SYNTH_EXTRA_LEFS)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILELIST='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_RC_TCL='$(PLATFORM_DIR)/setRC.tcl' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(4)/synth_record.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
endef

# Layout stage: $(call layout,script,log file[,messages let pass]). The script reads its inputs
# from the environment that the calling rule exports. laypnr stops at anything
# that it drops or guesses (--no-guess), and the stage hooks name the checks
# by which the run ends, so a stage also fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal placement or an open supply.
define layout
	$(PNR) --no-guess $(if $(3),--allow '$(3)') --run-record $(basename $(2)).json -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Other layout scripts: reports, abstracts and checks
define layout_script
	$(PNR) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Hooks that the layout scripts source where a step uses commands of this tool
# beyond OpenROAD's
FLOW_HOOKS := tools/hooks

# Messages that the back-end stages let pass. The SRAMs have one Liberty view,
# read once for each corner. The FF library of the RVT gates adds an arc to
# XOR2 and XNOR2 that SS lacks, which is passed by. The router leaves the M5
# density rules of the technology LEF alone, since blocks get no metal fill,
# and the kit has no antenna rules to check.
BACK_END_ALLOW := STA-1140:fakeram,STA-1122:XOR2,STA-1122:XNOR2,DRT-9890:DENSITY,ANT-9700

# The top's stages also let pass its twelve APB inputs that nothing reads
# (apb_paddr[1:0], apb_pwdata[31:22]). Once the tree is built, laypnr counts
# an input port with a delay and no load as an unconstrained endpoint. The
# count is part of the text, so any other such endpoint still stops the run.
TOP_BACK_END_ALLOW := $(BACK_END_ALLOW),STA-9764:12 unconstrained endpoint(s)
