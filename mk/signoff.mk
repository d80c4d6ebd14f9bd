# ==============================================================================
#  signoff.mk                   own sign-off scripts and their fault cases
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

.PHONY: signoff-scripts signoff-scripts-faults signoff-slvt signoff-layers signoff-clocks \
        signoff-scan signoff-reset signoff-reset-rtl signoff-reset-netlist signoff-floorplan \
        signoff-cell-models

# ------------------------------------------------------------------------------
#  All checks
# ------------------------------------------------------------------------------
# Every check runs even after one has failed, and the target fails if any did.
SIGNOFF_CHECKS := signoff-slvt signoff-layers signoff-floorplan signoff-clocks signoff-scan signoff-reset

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
corner_libs = $(call cell_libs,$(1)) $(MACROS:%=$(MACRO_DIR)/%_$(1).lib)
mode_sdc    = constraints/$(DESIGN)_$(1).sdc

define clock_session
.PHONY: signoff-clocks-$(1)-$(2)
signoff-clocks-$(1)-$(2):
	@mkdir -p $$(SIGNOFF_OUT)/clocks
	@SIGNOFF_CORNER=$(1) SIGNOFF_MODE=$(2) SIGNOFF_DEF=$$(SIGNOFF_DEF) \
	  SIGNOFF_RESULTS=$$(SIGNOFF_OUT)/clocks/$$(SIGNOFF_STAGE).$(2).$(1).txt \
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

# Four-state reset from an all-X start, with out_ready low and high, on the
# RTL and on the synthesized netlist
RESET_SEED ?= 1

# $(1): rtl or netlist, $(2): run command, $(3): design files
define reset_runs
@$(call write_file_list,$(SIGNOFF_OUT)/reset/$(1).f,$(3) $(SIGNOFF_BIN)/reset_x_tb.sv)
@failed=0; \
for ready in 0 1; do \
  log=$(SIGNOFF_OUT)/reset/$(1).ready$$ready.log; \
  $(call $(2),$(SIGNOFF_OUT)/reset/$(1).f,reset_x_tb,$(RESET_SEED),+out_ready=$$ready,$$log); status=$$?; \
  grep -h 'FAIL' $$log | sed 's/^ERROR: [^ ]* //'; \
  if [ $$status -eq 0 ] && grep -q '^PASS reset X' $$log; then echo "$$(grep '^PASS reset X' $$log), $(1)"; \
  else echo "FAIL reset X: $(1), out_ready $$ready, exit $$status, see $$log"; failed=1; fi; \
done; exit $$failed
endef

signoff-reset-rtl: signoff-cell-models
	@for file in $(SIGNOFF_RTL); do test -f $$file || { echo "FAIL reset X: no $$file"; exit 1; }; done
	$(call reset_runs,rtl,sim_rtl,$(SIGNOFF_RTL) $(SIGNOFF_MODELS))

signoff-reset-netlist: signoff-cell-models
	@test -f $(SIGNOFF_SYNTH) || { echo "FAIL reset X: no $(SIGNOFF_SYNTH)"; exit 1; }
	$(call reset_runs,netlist,sim_gates,$(SIGNOFF_MODELS) $(SIGNOFF_SYNTH))

signoff-reset:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reset-rtl || status=1; \
	$(MAKE) --no-print-directory signoff-reset-netlist || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
#  Fault cases
# ------------------------------------------------------------------------------
# Each check is run once on a broken copy of its input and must fail with the
# finding named here.
FAULT_DIR    := $(SIGNOFF_OUT)/faults
FAULT_INPUTS := $(FAULT_DIR)/inputs

# $(1): case, $(2): target and settings, $(3): text the failure must show
define expect_failure
@mkdir -p $(FAULT_DIR)
@if $(MAKE) --no-print-directory $(2) SIGNOFF_OUT=$(FAULT_DIR)/$(1) CELL_MODEL_DIR=$(CELL_MODEL_DIR) \
    > $(FAULT_DIR)/$(1).log 2>&1; then \
  echo "FAIL faults: $(1) passed a broken input"; exit 1; fi; \
if grep -q '$(3)' $(FAULT_DIR)/$(1).log; then echo "fault $(1): $$(grep -m 1 '$(3)' $(FAULT_DIR)/$(1).log)"; \
else echo "FAIL faults: $(1) failed without '$(3)', see $(FAULT_DIR)/$(1).log"; exit 1; fi
endef

FAULT_STAGE_DEF := $(FLOW_DIR)/7_detail_place.def
FAULT_SKID      := $(FAULT_INPUTS)/rtl/ess_skid_buffer.sv

signoff-scripts-faults: signoff-cell-models
	@mkdir -p $(FAULT_INPUTS)/rtl

	# every RVT cell made SLVT
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SIGNOFF_DEF) > $(FAULT_INPUTS)/slvt.def
	$(call expect_failure,slvt,signoff-slvt SIGNOFF_DEF=$(FAULT_INPUTS)/slvt.def,^FAIL slvt share)

	# an M8 wire in the DEF, an M8 box in the GDS
	@python3 $(SIGNOFF_BIN)/layer_faults.py def $(SIGNOFF_DEF) $(FAULT_INPUTS)/m8_wire.def
	@$(SIGNOFF_PYTHON) $(SIGNOFF_BIN)/layer_faults.py gds $(SIGNOFF_GDS) $(FAULT_INPUTS)/m8_box.gds --lyt $(SIGNOFF_LYT)
	$(call expect_failure,layers_def,signoff-layers SIGNOFF_DEF=$(FAULT_INPUTS)/m8_wire.def,pins or shapes on M8)
	$(call expect_failure,layers_gds,signoff-layers SIGNOFF_GDS=$(FAULT_INPUTS)/m8_box.gds,M8 80/0)

	# the placed DEF, before the clock tree
	$(call expect_failure,clocks,signoff-clocks-TT-func SIGNOFF_STAGE=7_detail_place SIGNOFF_DEF=$(FAULT_STAGE_DEF),no clock tree)

	# one scan input tied low, two scan inputs of different chains swapped
	@python3 $(SIGNOFF_BIN)/scan_faults.py $(SIGNOFF_NETLIST) $(SIGNOFF_CHAINS) $(FAULT_INPUTS)/scan_cut.v --cut 3:300
	@python3 $(SIGNOFF_BIN)/scan_faults.py $(SIGNOFF_NETLIST) $(SIGNOFF_CHAINS) $(FAULT_INPUTS)/scan_swap.v --swap 0:100,1:300
	$(call expect_failure,scan_cut,signoff-scan SIGNOFF_NETLIST=$(FAULT_INPUTS)/scan_cut.v,FAIL scan chain 3)
	$(call expect_failure,scan_swap,signoff-scan SIGNOFF_NETLIST=$(FAULT_INPUTS)/scan_swap.v,FAIL scan chain 1)

	# the skid buffer's occupancy without its reset, so out_valid starts unknown
	@cp $(SIGNOFF_RTL) $(FAULT_INPUTS)/rtl/
	@sed -i "s/occupied <= '0;/occupied <= occupied;/" $(FAULT_SKID)
	@grep -q 'occupied <= occupied;' $(FAULT_SKID) || { echo "FAIL faults: the skid buffer has no occupancy reset to remove"; exit 1; }
	$(call expect_failure,reset,signoff-reset-rtl SIGNOFF_RTL="$(addprefix $(FAULT_INPUTS)/rtl/,$(notdir $(SIGNOFF_RTL)))",out_valid is x)

	# one AND gate of the netlist turned into an OR gate
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_NETLIST) > $(FAULT_INPUTS)/equiv.v
	$(call expect_failure,equiv,equiv EQUIV_DIR=$(FAULT_DIR)/equiv EQUIV_NETLIST=$(FAULT_INPUTS)/equiv.v,differs from the RTL)
	@echo "signoff-scripts-faults: every check failed on its broken input"
