# ==============================================================================
#  sim_equiv.mk                 simulator runs and the equivalence job
# ==============================================================================

# ------------------------------------------------------------------------------
#  Simulator
# ------------------------------------------------------------------------------
# $(call sim_rtl,FILE_LIST,TOP,SEED,PLUSARGS,LOG) runs in four states and exits
# non-zero on $error. Sources without a timescale take the testbench's.
sim_rtl = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads $(THREADS) \
    $(4) > $(5) 2>&1

# Gate-level runs take the kit's cell models with their specify blocks off,
# which leaves every cell without delay.
sim_gates = $(call sim_rtl,$(1),$(2),$(3),-nospecify $(4),$(5))

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------
# The default netlist is the last one of the CI flow, placed and stitched.
# 3_global_place.v leaves every SI pin open, which eqcheck refuses
# (candidate-undriven-net), so 4_scan_stitch.v is the earliest one it takes.
EQUIV_DIR      ?= build/signoff_scripts/equiv
EQUIV_NETLIST  ?= $(FLOW_DIR)/7_detail_place.v
EQUIV_RTL      ?= $(RTL_FILES)
EQUIV_STAGES   ?= $(SYNTH_DIR)/stages
EQUIV_SUMS     ?= $(SYNTH_DIR)/inputs.sha256
EQUIV_LIBS     ?= $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS)
EQUIV_CLOCKS   ?= core_clk reg_clk
EQUIV_RESETS   ?= core_rst_n reg_rst_n
EQUIV_REMOVED  ?= scan_out
EQUIV_BUDGET   ?= 3600
EQUIV_PAIRS    ?=
EQUIV_TEMPLATE := tools/equiv_job.yaml

comma := ,
space := $(eval) $(eval)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
zero_map    = $(subst ~,$(space),$(subst $(space),$(comma)$(space),$(foreach word,$(1),$(word):~0)))

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so the job runs in the real folder with every input copied one level below.
# An x in the reference (a read past the end of an array) gets dont_care, as
# gatesyn's findings ask.
define equiv_recipe
@rm -rf $(EQUIV_DIR)
@mkdir -p $(EQUIV_DIR)/in/lib
@for file in $(EQUIV_RTL) $(EQUIV_NETLIST) $(EQUIV_LIBS) $(EQUIV_TEMPLATE); do \
  test -f $$file || { echo "FAIL equiv: no $$file"; exit 1; }; done
@test -d $(EQUIV_STAGES) || { echo "FAIL equiv: no stages folder $(EQUIV_STAGES)"; exit 1; }
@changed=$$(for file in $(EQUIV_RTL); do grep "  $$file$$" $(EQUIV_SUMS) 2>/dev/null \
  | sha256sum --quiet -c - > /dev/null 2>&1 || echo $$file; done); \
  test -z "$$changed" || echo "note: synthesis read other versions of" $$changed
@for lib in $(EQUIV_LIBS); do \
  case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz) ;; \
                *)    cp $$lib $(EQUIV_DIR)/in/lib/ ;; esac; done
@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(notdir $(EQUIV_LIBS:.gz=)),--lib $(EQUIV_DIR)/in/lib/$(lib)) \
    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) -o $(EQUIV_DIR)/in/ref.v \
    --findings $(EQUIV_DIR)/in/ref.findings $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
    || { tail -5 $(EQUIV_DIR)/ref.log; echo "FAIL equiv: the reference could not be written"; exit 1; }
python3 scripts/signoff/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN) \
    $(if $(EQUIV_PAIRS),$(EQUIV_PAIRS:%=--pair %) --names-from $(SYNTH_NETLIST)) $(EQUIV_REMOVED) \
    || { echo "FAIL equiv: the netlist copy could not be written"; exit 1; }
@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then x=dont_care; else x=free; fi; \
  sed -e "s|@TOP@|$(DESIGN)|g" \
      -e "s|@LIBERTY@|$(call quoted_list,$(addprefix in/lib/,$(notdir $(EQUIV_LIBS:.gz=))))|" \
      -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
      -e "s|@RESETS@|$(call zero_map,$(EQUIV_RESETS))|" \
      -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
      -e "s|^golden_x: free|golden_x: $$x|" $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml; \
  echo "equiv: golden_x $$x, $(EQUIV_NETLIST) against the RTL"
@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s); \
  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  verdict=$$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-200); \
  case $$status in \
    0) echo "PASS equiv: $(notdir $(EQUIV_NETLIST)) equals the RTL, proved in $$seconds s ($$verdict)" ;; \
    1) grep 'diagnosis' run.log | head -6 | cut -c1-240; \
       echo "FAIL equiv: $(notdir $(EQUIV_NETLIST)) differs from the RTL, found in $$seconds s ($$verdict)" ;; \
    *) echo "FAIL equiv: no proof for $(notdir $(EQUIV_NETLIST)), exit $$status after $$seconds s ($${verdict:-no verdict})" ;; \
  esac; test $$status -eq 0
endef

.PHONY: equiv
equiv:
	$(equiv_recipe)
