# ==============================================================================
#  bench.mk                     Testbench runs in Verilator and the simulator
# ==============================================================================

BENCH_TOP    := bridgton_ess_tb
BENCH_DIR    := build/tb
# The core_clk period of the design file, at which every run and own check
# of that design is clocked
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# Sources, bench files and runs as the design file gives them to the sign-off,
# with the memory models that the sign-off configuration names
BENCH_JSON    = python3 -c 'import json, sys; print("\n".join(json.load(open("$(DESIGN_JSON)"))$(1)))'
BENCH_RTL     = $(shell $(call BENCH_JSON,["files"]))
BENCH_FILES   = $(shell $(call BENCH_JSON,["bench"]["files"]))
BENCH_MODELS  = $(shell sed -n 's/^model *= *\["\(.*\)"\]/\1/p' signoff/$(DESIGN).block.toml)
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_EXTRA)

# Own checks add files and plusargs to every run of the same bench
BENCH_EXTRA    ?=
BENCH_PLUSARGS ?=

# The kit's sequential cells model the clock gate
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR      ?= verilator
BENCH_VL_DIR   := $(BENCH_DIR)/verilator
# The testbench's tests compile to one very large function, which takes half
# an hour or more at the compiler's default optimization, and about as long
# at -O1 with the macro read monitor. Split into groups and compiled at -O0
# it takes minutes, and the runs take under a minute together.
BENCH_VL_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
                  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' \
                  --top-module $(BENCH_TOP) -Mdir $(BENCH_VL_DIR)

.PHONY: bench bench-build bench-sim

# A run passes when it exits with 0, its last own line is BENCH PASS and
# nothing failed before it. $(1): log file, $(2): exit status.
bench_verdict = if [ $(2) -eq 0 ] && [ "$$(grep -v '^- \|^FIGURE \|^ *$$' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1); then echo pass; else echo FAIL; fi

$(BENCH_DIR)/runs.txt: $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)
	@$(call BENCH_JSON,["bench"]["plusargs"]) > $@

# ------------------------------------------------------------------------------
#  Verilator
# ------------------------------------------------------------------------------
bench-build:
	@mkdir -p $(BENCH_VL_DIR)
	$(VERILATOR) $(BENCH_VL_FLAGS) -v $(BENCH_CELLS) $(BENCH_SOURCES) \
	    > $(BENCH_VL_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_VL_DIR)/build.log; exit 1; }

bench: bench-build $(BENCH_DIR)/runs.txt
	@failed=0; total=0; figures=; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_VL_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VL_DIR)/V$(BENCH_TOP) $$plusargs $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$($(call bench_verdict,$$log,$$status)); \
	  printf '%-40s %6.2f s  %s  %s\n' "$$name" $$seconds $$verdict \
	         "$$(test $$verdict = pass || grep -m 1 'ERROR\|%Error' $$log)"; \
	  test $$verdict = pass || failed=$$((failed + 1)); \
	  case $$name in *workload*) figures=$$log;; esac; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'bench: %.2f s over all runs, %d failed\n' $$total $$failed; \
	test -z "$$figures" || grep -h '^FIGURE' "$$figures"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
#  Simulator, four-state
# ------------------------------------------------------------------------------
# tools/tools.mk gives the simulator's command line as
# $(call sim_bench,FILE_LIST,TOP,SEED,PLUSARGS,LOG); the seed is the run's
# own +seed, or 1.
$(BENCH_DIR)/files.f: $(DESIGN_JSON) signoff/$(DESIGN).block.toml
	@mkdir -p $(BENCH_DIR)
	@{ echo "-v $(BENCH_CELLS)"; for file in $(BENCH_SOURCES); do echo $$file; done; } > $@

bench-sim: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	@test -n '$(value sim_bench)' || { echo "bench-sim: tools/tools.mk has no sim_bench command"; exit 1; }
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_DIR)/sim/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_bench,$(BENCH_DIR)/files.f,$(BENCH_TOP),$${seed:-1},$$plusargs +period_ns=$(BENCH_PERIOD),$$log) < /dev/null; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log,$$status)); \
	  printf '%-40s %6.2f s  %s  %s\n' "$$name" $$seconds $$verdict \
	         "$$(test $$verdict = pass || grep -m 1 'ERROR\|error' $$log)"; \
	  test $$verdict = pass || failed=$$((failed + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0
