# Testbench runs: `make bench` in Poppy, `make bench-verilator` in Verilator as
# sign-off runs it. Logs and a summary of each go to build/bench/.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := counter_engine_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 1.0
BENCH_FILELISTS := rtl/top.f rtl/models.f tb/bench.f
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Verilator takes both flops of reset_sync to their new values at one edge
# with the kit's table-based cell models, so its runs use the bench's own.
BENCH_VERILATOR_CELLS := tb/kit_cells.v
BENCH_SOURCES = $(shell cat $(BENCH_FILELISTS) 2>/dev/null | sed -e 's@#.*@@' -e 's@//.*@@' -e '/^[+-]/d')

# The runs of the design file's bench, named as sign-off names them: the
# plusargs joined by commas, less the +period_ns that is added to each.
bench_comma := ,
BENCH_RUNS := test=basic,seed=1 test=tag_word,seed=2,fakeram7_64x28_upset=44 test=sweep,seed=3 \
  test=hot_hold,seed=4 test=one_page,seed=5 test=dram_stall,seed=6 test=reset_core,seed=7 \
  test=reset_apb,seed=8 test=random,seed=9 test=random,seed=10 test=workload,seed=11 \
  test=every_way,seed=12

bench_plusargs = +$(subst $(bench_comma), +,$(1))
bench_seed = $(or $(patsubst seed=%,%,$(filter seed=%,$(subst $(bench_comma), ,$(1)))),1)

# Poppy reports its known fault 1357 on merge_table.v ("values may part from
# run to run") and names POPPY_OFF=link as the way around it.
POPPY_ENV := POPPY_OFF=link
POPPY_OPTIONS := --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS)

VERILATOR := verilator
VERILATOR_OPTIONS := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
VERILATOR_BIN := $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP)

# A run passes when it exits 0 and its last line, past Verilator's closing
# report, is BENCH PASS with no BENCH FAIL before it.
# $(call bench_verdict,log file)
bench_verdict = ! grep -q '^BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ]

.PHONY: bench bench-verilator

bench: $(BENCH_SOURCES) $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; : > $(BENCH_DIR)/poppy/summary.txt; \
	$(foreach run,$(BENCH_RUNS), \
	  log=$(BENCH_DIR)/poppy/$(run).log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(POPPY_ENV) poppy sim $(POPPY_OPTIONS) $(addprefix -f ,$(BENCH_FILELISTS)) $(BENCH_CELLS) \
	    --top $(BENCH_TOP) --seed $(call bench_seed,$(run)) $(call bench_plusargs,$(run)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1 || status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-4s %4d.%02d s  %s\n' $(run) $$verdict $$((ms / 1000)) $$((ms % 1000 / 10)) "$$(grep -m1 '^FIGURE cycles' $$log)" \
	    | tee -a $(BENCH_DIR)/poppy/summary.txt; \
	) \
	exit $$failed

$(VERILATOR_BIN): $(BENCH_SOURCES) $(BENCH_VERILATOR_CELLS)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_OPTIONS) --top $(BENCH_TOP) $(addprefix -f ,$(BENCH_FILELISTS)) $(BENCH_VERILATOR_CELLS) \
	  -Mdir $(BENCH_DIR)/verilator/obj > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@failed=0; total=0; : > $(BENCH_DIR)/verilator/summary.txt; \
	$(foreach run,$(BENCH_RUNS), \
	  log=$(BENCH_DIR)/verilator/$(run).log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(VERILATOR_BIN) $(call bench_plusargs,$(run)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + ms)); \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-4s %4d.%02d s  %s\n' $(run) $$verdict $$((ms / 1000)) $$((ms % 1000 / 10)) "$$(grep -m1 '^FIGURE cycles' $$log)" \
	    | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	) \
	printf '%-24s      %4d.%02d s\n' 'all runs' $$((total / 1000)) $$((total % 1000 / 10)) | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	exit $$failed

# Increment latency from the north-edge register to the data SRAM write, by
# a bench of its own that watches the SRAM pins. It fails above 8 edges.
.PHONY: check-latency

check-latency: $(BENCH_SOURCES) tb/latency_tb.sv $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)/latency
	$(POPPY_ENV) poppy sim $(POPPY_OPTIONS) -f rtl/top.f -f rtl/models.f $(BENCH_CELLS) tb/latency_tb.sv \
	  --top latency_tb > $(BENCH_DIR)/latency/latency.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/latency/latency.log; exit 1; }
	@grep -q '^LATENCY PASS' $(BENCH_DIR)/latency/latency.log \
	  || { tail -20 $(BENCH_DIR)/latency/latency.log; exit 1; }
	@grep '^FIGURE' $(BENCH_DIR)/latency/latency.log
