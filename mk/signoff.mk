# ==============================================================================
#  signoff.mk                   own sign-off scripts
# ==============================================================================

SIGNOFF_OUT ?= build/signoff_scripts
SIGNOFF_BIN := scripts/signoff

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
# The final layout once it exists, the placed one before.
SIGNOFF_STAGE   ?= $(if $(wildcard $(FLOW_DIR)/final.def),final,7_detail_place)
SIGNOFF_DEF     ?= $(FLOW_DIR)/$(SIGNOFF_STAGE).def
SIGNOFF_NETLIST ?= $(FLOW_DIR)/$(SIGNOFF_STAGE).v
SIGNOFF_GDS     ?= $(FLOW_DIR)/final.gds
SIGNOFF_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
SIGNOFF_SYNTH   ?= $(SYNTH_NETLIST)
SIGNOFF_RTL     ?= $(RTL_FILES)
SIGNOFF_LYT     ?= $(KIT_DIR)/asap7_7layer.lyt $(PLATFORM_DIR)/KLayout/asap7.lyt
SIGNOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

SIGNOFF_LEFS    = $(CELL_LEFS) $(MACRO_LEFS)
SIGNOFF_MODELS  = $(MACROS:%=macros/%.sv)
CELL_MODEL_DIR  = $(SIGNOFF_OUT)/cells
CELL_MODEL_KIT ?= $(PLATFORM_DIR)/verilog/stdcell

SLVT_LIMIT    := 32
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift

.PHONY: signoff-scripts signoff-slvt signoff-layers signoff-clocks signoff-scan signoff-reset \
        signoff-reset-rtl signoff-reset-netlist signoff-reset-routed signoff-floorplan signoff-cell-models

# ------------------------------------------------------------------------------
#  All checks
# ------------------------------------------------------------------------------
# Every check runs even after one has failed, and the target fails if any did.
SIGNOFF_CHECKS := signoff-slvt signoff-layers signoff-floorplan signoff-clocks signoff-scan signoff-reset

# A layout of its own may add checks of its own.
SIGNOFF_EXTRA_CHECKS ?=
SIGNOFF_CHECKS += $(SIGNOFF_EXTRA_CHECKS)

signoff-scripts:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -h '^PASS\|^FAIL' $(SIGNOFF_OUT)/$$check.log \
	    || echo "FAIL $$check: no verdict, see $(SIGNOFF_OUT)/$$check.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

# A layout's own checks in make signoff, each run even after one has failed,
# with a log each. $(1): targets, $(2): log folder, $(3): name of the verdict
# line, $(4): arguments of every target
define run_checks
@mkdir -p $(2)
@failed=""; \
for check in $(1); do \
  $(MAKE) --no-print-directory $$check $(4) > $(2)/$$check.log 2>&1 || failed="$$failed $$check"; \
  grep -h '^PASS\|^FAIL\|passed, .* failed' $(2)/$$check.log \
    || echo "FAIL $$check: no verdict, see $(2)/$$check.log"; \
done; \
if [ -n "$$failed" ]; then echo "$(3): failed:$$failed"; exit 1; fi; \
echo "$(3): all passed"
endef

# ------------------------------------------------------------------------------
#  SLVT share
# ------------------------------------------------------------------------------
signoff-slvt:
	@mkdir -p $(SIGNOFF_OUT)/slvt
	@log=$(SIGNOFF_OUT)/slvt/$(notdir $(SIGNOFF_DEF)).txt; \
	  python3 $(SIGNOFF_BIN)/slvt_share.py $(SIGNOFF_DEF) --limit $(SLVT_LIMIT) > $$log; status=$$?; \
	  tail -1 $$log; exit $$status

# ------------------------------------------------------------------------------
#  Removed layers
# ------------------------------------------------------------------------------
signoff-layers:
	@$(SIGNOFF_PYTHON) $(SIGNOFF_BIN)/layers.py --def $(SIGNOFF_DEF) --lef $(TECH_LEF) $(SIGNOFF_LEFS) \
	    --gds $(SIGNOFF_GDS) --lyt $(SIGNOFF_LYT)

# ------------------------------------------------------------------------------
#  Floorplan rules on the judged DEF
# ------------------------------------------------------------------------------
# check_floorplan.tcl writes its table to FLOW_DIR, so it is pointed here.
signoff-floorplan:
	@mkdir -p $(SIGNOFF_OUT)/floorplan
	@test -f $(SIGNOFF_DEF) || { echo "FAIL floorplan: no $(SIGNOFF_DEF)"; exit 1; }
	@FLOW_DIR=$(SIGNOFF_OUT)/floorplan FLOW_STAGE=$(SIGNOFF_STAGE) FLOW_CHECK_DEF=$(SIGNOFF_DEF) \
	  $(DEF_STEP) -log $(SIGNOFF_OUT)/floorplan/$(SIGNOFF_STAGE).log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; table=$(SIGNOFF_OUT)/floorplan/check_$(SIGNOFF_STAGE).txt; \
	  grep '^FAIL' $$table 2>/dev/null; \
	  if [ $$status -eq 0 ]; then echo "PASS floorplan: $(notdir $(SIGNOFF_DEF)), $$(tail -1 $$table)"; \
	  else echo "FAIL floorplan: $(notdir $(SIGNOFF_DEF)), $$(tail -1 $$table 2>/dev/null || echo 'no table')"; exit 1; fi

# ------------------------------------------------------------------------------
#  Clock insertion delay and skew
# ------------------------------------------------------------------------------
# One OpenROAD session for each corner and mode.
mode_sdc    = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))

define clock_session
.PHONY: signoff-clocks-$(1)-$(2)
signoff-clocks-$(1)-$(2):
	@mkdir -p $$(SIGNOFF_OUT)/clocks
	@SIGNOFF_CORNER=$(1) SIGNOFF_MODE=$(2) SIGNOFF_DEF=$$(SIGNOFF_DEF) \
	  SIGNOFF_RESULTS=$$(SIGNOFF_OUT)/clocks/$$(SIGNOFF_STAGE).$(2).$(1).txt SIGNOFF_DESIGN_JSON=$$(DESIGN_JSON) \
	  SIGNOFF_SDC='$$(call mode_sdc,$(2))' SIGNOFF_TECH_LEF='$$(TECH_LEF)' SIGNOFF_LEFS='$$(SIGNOFF_LEFS)' \
	  SIGNOFF_LIBS='$$(call corner_libs,$(1))' SIGNOFF_RCX='$$(RCX_RULES)' SIGNOFF_WIRE_RC='$$(WIRE_RC)' \
	  env -u QT_QPA_PLATFORM $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit \
	    -log $$(SIGNOFF_OUT)/clocks/$$(SIGNOFF_STAGE).$(2).$(1).log $(SIGNOFF_BIN)/clock_tree.tcl > /dev/null 2>&1; \
	  status=$$$$?; log=$$(SIGNOFF_OUT)/clocks/$$(SIGNOFF_STAGE).$(2).$(1).log; \
	  grep -h '^PASS clock tree\|^FAIL clock tree' $$$$log; \
	  if [ $$$$status -ne 0 ] && ! grep -q '^FAIL clock tree' $$$$log; then \
	    grep -m 3 'ERROR\|Error' $$$$log; echo "FAIL clock tree: the session for $(2) $(1) ended with $$$$status"; fi; \
	  exit $$$$status
endef

$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_session,$(corner),$(mode)))))

signoff-clocks:
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  $(MAKE) --no-print-directory signoff-clocks-$$corner-$$mode || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -ne 0 ]; then \
	  echo "FAIL clock tree: $$failed of $$(( $(words $(CLOCK_CORNERS)) * $(words $(CLOCK_MODES)) )) sessions failed"; exit 1; fi

# ------------------------------------------------------------------------------
#  Gate-level and RTL simulations
# ------------------------------------------------------------------------------
signoff-cell-models:
	@python3 $(SIGNOFF_BIN)/cell_models.py --kit $(CELL_MODEL_KIT) --out $(CELL_MODEL_DIR) > /dev/null

# $(1): file list, then the design files in order
write_file_list = mkdir -p $(dir $(1)) && { cat $(CELL_MODEL_DIR)/cells.f; printf '%s\n' $(2); } > $(1)

# Scan shift in shift mode, chain by chain, against the flow's chain list
SHIFT_SEED ?= 1

signoff-scan: signoff-cell-models
	@for file in $(SIGNOFF_NETLIST) $(SIGNOFF_CHAINS); do \
	  test -f $$file || { echo "FAIL scan shift: no $$file"; exit 1; }; done
	@$(call write_file_list,$(SIGNOFF_OUT)/scan/files.f,$(SIGNOFF_MODELS) $(SIGNOFF_NETLIST) $(SIGNOFF_BIN)/scan_shift_tb.sv)
	@lengths=$$(awk '$$1 == "chain" { printf "+chain%d=%d ", $$2, $$4 }' $(SIGNOFF_CHAINS)); \
	  test -n "$$lengths" || { echo "FAIL scan shift: no chain in $(SIGNOFF_CHAINS)"; exit 1; }; \
	  log=$(SIGNOFF_OUT)/scan/$(notdir $(SIGNOFF_NETLIST:.v=)).log; \
	  $(call sim_gates,$(SIGNOFF_OUT)/scan/files.f,scan_shift_tb,$(SHIFT_SEED),$$lengths,$$log); status=$$?; \
	  grep -h '^scan chain\|FAIL' $$log | sed 's/^ERROR: [^ ]* //'; \
	  if [ $$status -eq 0 ] && grep -q '^PASS scan shift' $$log; then grep '^PASS scan shift' $$log; \
	  else echo "FAIL scan shift: $(notdir $(SIGNOFF_NETLIST)), exit $$status, see $$log"; exit 1; fi

# Four-state reset from an all-X start with out_ready low and high, and the
# test_mode bypass of both reset synchronizers, on the RTL, the synthesized
# netlist and the routed netlist. Each run is a test and the out_ready level.
RESET_SEED ?= 1
RESET_RUNS := x_start:0 x_start:1 reset_bypass:0

# $(1): rtl, netlist or routed, $(2): run command, $(3): design files,
# $(4): plusargs of every run
define reset_runs
@$(call write_file_list,$(SIGNOFF_OUT)/reset/$(1).f,$(3) $(SIGNOFF_BIN)/reset_x_tb.sv)
@failed=0; \
for run in $(RESET_RUNS); do \
  test=$${run%:*}; ready=$${run#*:}; \
  if [ $$test = reset_bypass ]; then name="reset bypass"; else name="reset X"; fi; \
  log=$(SIGNOFF_OUT)/reset/$(1).$$test.ready$$ready.log; \
  $(call $(2),$(SIGNOFF_OUT)/reset/$(1).f,reset_x_tb,$(RESET_SEED),+test=$$test +out_ready=$$ready $(4),$$log); status=$$?; \
  grep -h 'FAIL' $$log | sed 's/^ERROR: [^ ]* //'; \
  if [ $$status -eq 0 ] && grep -q "^PASS $$name:" $$log; then echo "$$(grep "^PASS $$name:" $$log), $(1)"; \
  else echo "FAIL $$name: $(1), $$test, out_ready $$ready, exit $$status, see $$log"; failed=1; fi; \
done; exit $$failed
endef

signoff-reset-rtl: signoff-cell-models
	@for file in $(SIGNOFF_RTL); do test -f $$file || { echo "FAIL reset X: no $$file"; exit 1; }; done
	$(call reset_runs,rtl,sim_rtl,$(SIGNOFF_RTL) $(SIGNOFF_MODELS),+core_period_ns=$(BENCH_PERIOD))

signoff-reset-netlist: signoff-cell-models
	@test -f $(SIGNOFF_SYNTH) || { echo "FAIL reset X: no $(SIGNOFF_SYNTH)"; exit 1; }
	$(call reset_runs,netlist,sim_gates,$(SIGNOFF_MODELS) $(SIGNOFF_SYNTH),+core_period_ns=$(BENCH_PERIOD))

# The routed netlist has its scan flops and chains. The testbench holds
# scan_en low in every run, and its scan_out, the chain ends, is left
# unjudged.
signoff-reset-routed: signoff-cell-models
	@test -f $(SIGNOFF_NETLIST) || { echo "FAIL reset X: no $(SIGNOFF_NETLIST)"; exit 1; }
	$(call reset_runs,routed,sim_gates,$(SIGNOFF_MODELS) $(SIGNOFF_NETLIST),+watch_scan_out=0 +core_period_ns=$(BENCH_PERIOD))

signoff-reset:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reset-rtl || status=1; \
	$(MAKE) --no-print-directory signoff-reset-netlist || status=1; \
	$(MAKE) --no-print-directory signoff-reset-routed || status=1; \
	exit $$status
