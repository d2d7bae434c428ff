# Simulator and layout-tool runs of the project's own checks (checks.mk)

CHECK_THREADS := 4

# $(call check_sim,top,log,parameters,file lists,files,plusargs): a run in four
# states, every register and memory from X. The cell models' specify blocks
# are left out, so netlists run without delays.
check_sim = $(POPPY_ENV) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --top $(1) $(addprefix -G ,$(3)) $(addprefix -f ,$(4)) $(5) $(6) > $(2) 2>&1

# $(call check_layout,script,log): a layout check script, whose exit code the
# caller judges
check_layout = $(PNR) -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
