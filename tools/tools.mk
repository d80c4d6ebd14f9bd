# ==============================================================================
#  tools.mk                     tool commands and their recipes
# ==============================================================================

# ------------------------------------------------------------------------------
#  Commands
# ------------------------------------------------------------------------------
THREADS  ?= 4
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

# A layout step runs one Tcl file of flow/ in a fresh session and ends there.
PNR_STEP  = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit
# Options that only laypnr takes, which the layout stages read from here
PNR_HOOKS = tools/pnr_hooks.tcl
# Pictures and the own checks read DEF in the open tool.
DEF_STEP  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------
# $(call sim_bench,FILE_LIST,TOP,SEED,PLUSARGS,LOG), four-state
sim_bench = $(POPPY) sim -f $(1) --threads $(THREADS) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl

# Settings reach the script as SYNTH_* variables, the RTL files as its words.
define synth_recipe
mkdir -p $(SYNTH_DIR)
rm -rf $(SYNTH_DIR)/stages
SYNTH_TOP='$(DESIGN)' \
SYNTH_DIR='$(SYNTH_DIR)' \
SYNTH_THREADS='$(THREADS)' \
SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' \
SYNTH_MACRO_LIBS='$(SLOW_MACRO_LIBS)' \
SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
SYNTH_WIRE_RC='$(WIRE_RC)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_SDC='$(SDC_FUNC)' \
SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(RTL_FILES) \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -h 'FLOW-040\|FLOW-042\|PROOF-001' $(SYNTH_DIR)/synth.log || true
cat $(SYNTH_DIR)/reports/summary.txt
endef

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
# $(1): stage name; the script is flow/$(1).tcl, or the one that stage_script
# names, and the log lands beside the database.
define pnr_recipe
mkdir -p $(FLOW_DIR)
$(PNR_STEP) -log $(FLOW_DIR)/$(1).log $(call stage_script,$(1)) > /dev/null \
    || { grep -h 'ERROR\|Error' $(FLOW_DIR)/$(1).log | tail -5; exit 1; }
endef

# $(1): script, $(2): stage whose database it reads, $(3): log
define pnr_report_recipe
mkdir -p $(FLOW_DIR)
FLOW_STAGE=$(2) $(PNR_STEP) -log $(3) $(1) > /dev/null || { tail -5 $(3); exit 1; }
endef

# $(1): script, $(2): stage whose DEF it reads, $(3): log
define def_recipe
mkdir -p $(FLOW_DIR)
FLOW_STAGE=$(2) $(DEF_STEP) -log $(3) $(1) > /dev/null || { tail -5 $(3); exit 1; }
endef
