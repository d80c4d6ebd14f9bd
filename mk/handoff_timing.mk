# ==============================================================================
#  handoff_timing.mk            timing models and constraints for hand-off
# ==============================================================================

HANDOFF_MODES  := func shift
HANDOFF_TIMING := $(HANDOFF_DIR)/timing

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_$(mode)_%.lib))
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)

HANDOFF_TIMING_FILES := $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_FILES        += $(HANDOFF_TIMING_FILES)

MODEL_CHECK := $(HANDOFF_TIMING)/model_check
SDC_CHECK   := $(HANDOFF_TIMING)/sdc_check

.PHONY: handoff-timing handoff-timing-faults

handoff-views: $(HANDOFF_TIMING_FILES) $(MODEL_CHECK).pass $(SDC_CHECK).pass
handoff-timing: $(HANDOFF_TIMING_FILES) $(MODEL_CHECK).pass $(SDC_CHECK).pass

# $(1): mode, $(2): corner
handoff_tag = $(1)_$(2)

# ------------------------------------------------------------------------------
#  Views of the open timer
# ------------------------------------------------------------------------------
# The clock gates' views lose the when condition of their enabled arc, without
# which OpenSTA leaves the registers behind a gate untimed in shift mode.
TIMER_LIB_DIR := $(HANDOFF_TIMING)/libs

timer_lib  = $(if $(findstring _SEQ_,$(1)),$(TIMER_LIB_DIR)/$(notdir $(1)),$(1))
model_libs = $(foreach lib,$(call cell_libs,$(1)),$(call timer_lib,$(lib)))
timer_libs = $(call model_libs,$(1)) $(call macro_libs,$(1))

$(TIMER_LIB_DIR)/%.lib: $(CELL_LIB_DIR)/%.lib scripts/handoff/timing_libs.py
	@mkdir -p $(TIMER_LIB_DIR)
	python3 scripts/handoff/timing_libs.py --out $(TIMER_LIB_DIR) $< || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# Each mode's constraints are timed at each corner on the routed netlist, which
# gives the clock arrival that the port budgets count from. The hand-off copy
# holds that arrival as numbers and sources nothing from the sign-off command.
define sdc_facts
$(HANDOFF_TIMING)/facts_$(call handoff_tag,$(1),$(2)).txt: private THREADS = 4
$(HANDOFF_TIMING)/facts_$(call handoff_tag,$(1),$(2)).txt: $(HANDOFF_DIR)/inputs.sha256 \
        $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_$(2).spef flow/handoff_sdc.tcl \
        $(filter $(TIMER_LIB_DIR)/%,$(call timer_libs,$(2)))
	@mkdir -p $(HANDOFF_TIMING)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$(call mode_sdc,$(1)) \
	HANDOFF_LIBS='$(call timer_libs,$(2))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef HANDOFF_FACTS=$$@ \
	$$(DEF_STEP) -log $(HANDOFF_TIMING)/facts_$(call handoff_tag,$(1),$(2)).log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	    || { grep -h 'ERROR\|Error' $(HANDOFF_TIMING)/facts_$(call handoff_tag,$(1),$(2)).log | tail -5; rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call sdc_facts,$(mode),$(corner)))))

define sdc_mode
$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc: scripts/handoff/sdc_resolve.py $(SDC_FILES) \
        $(HANDOFF_CORNERS:%=$(HANDOFF_TIMING)/facts_$(1)_%.txt)
	python3 scripts/handoff/sdc_resolve.py --sdc $$(call mode_sdc,$(1)) --corners '$(HANDOFF_CORNERS)' \
	    --out $$@ $(HANDOFF_CORNERS:%=$(HANDOFF_TIMING)/facts_$(1)_%.txt) || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_mode,$(mode))))

# ------------------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------------------
# write_timing_model can count the clock port's driving cell into every arc
# (25 ps on ASAP7 in OpenROAD), so the models are written from copies of the
# hand-off constraints without set_driving_cell. The top sets its own drive.
MODEL_SDC_DIR := $(HANDOFF_TIMING)/model_sdc

$(MODEL_SDC_DIR)/%.sdc: $(HANDOFF_DIR)/%.sdc
	@mkdir -p $(MODEL_SDC_DIR)
	sed '/^ *set_driving_cell /d' $< > $@
	@if grep -n 'set_driving_cell' $@; then \
	    echo "handoff: set_driving_cell is left in the model constraints"; rm -f $@; exit 1; fi

# The functional resets are bounded up to their synchronizers' clear pins, with
# no clock. Liberty cannot hold that, so the models leave them untimed and the
# top applies the bound that the model check reports.
MODEL_UNTIMED_func  := core_rst_n reg_rst_n
MODEL_UNTIMED_shift :=

# One session for each mode and corner, with only that corner's views loaded
define timing_model
$(HANDOFF_DIR)/$(DESIGN)_$(call handoff_tag,$(1),$(2)).lib: private THREADS = 4
$(HANDOFF_DIR)/$(DESIGN)_$(call handoff_tag,$(1),$(2)).lib: $(HANDOFF_DIR)/inputs.sha256 \
        $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(MODEL_SDC_DIR)/$(DESIGN)_$(1).sdc flow/handoff_timing.tcl $(PNR_HOOKS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call corner_libs,$(2))' HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_$(1).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
	HANDOFF_UNTIMED='$(MODEL_UNTIMED_$(1))' HANDOFF_MODEL=$$@ \
	$$(PNR_STEP) -log $(HANDOFF_TIMING)/lib_$(call handoff_tag,$(1),$(2)).log flow/handoff_timing.tcl > /dev/null \
	    || { grep -h 'ERROR\|Error' $(HANDOFF_TIMING)/lib_$(call handoff_tag,$(1),$(2)).log | tail -5; rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
#  Boundary timing, flat and by model
# ------------------------------------------------------------------------------
# The routed netlist with its parasitics and the model cell in a netlist of its
# own are timed under the same hand-off constraints, one session each.
# $(1): flat or model, $(2): mode, $(3): corner, $(4): table of the session
ports_env = HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(2).sdc \
            HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(3).spef \
            HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PORTS=$(4) \
            HANDOFF_LIBS='$(if $(filter flat,$(1)),$(call timer_libs,$(3)),$(call model_libs,$(3)) $(HANDOFF_DIR)/$(DESIGN)_$(call handoff_tag,$(2),$(3)).lib)'

# $(1): flat or model, $(2): mode, $(3): corner, $(4): table
define ports_recipe
@mkdir -p $(dir $(4))
$(call ports_env,$(1),$(2),$(3),$(4)) $(DEF_STEP) -log $(basename $(4)).log scripts/handoff/timing_ports.tcl \
    > $(basename $(4)).out 2>&1 || { grep -h 'FAIL\|ERROR\|Error' $(basename $(4)).out | tail -5; rm -f $(4); exit 1; }
endef

define boundary_timing
$(HANDOFF_TIMING)/flat_$(call handoff_tag,$(1),$(2)).tsv: private THREADS = 4
$(HANDOFF_TIMING)/flat_$(call handoff_tag,$(1),$(2)).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc $(HANDOFF_DIR)/$(DESIGN).v \
        $(HANDOFF_DIR)/$(DESIGN)_$(2).spef scripts/handoff/timing_ports.tcl \
        $(filter $(TIMER_LIB_DIR)/%,$(call timer_libs,$(2)))
	$$(call ports_recipe,flat,$(1),$(2),$$@)

$(HANDOFF_TIMING)/model_$(call handoff_tag,$(1),$(2)).tsv: private THREADS = 4
$(HANDOFF_TIMING)/model_$(call handoff_tag,$(1),$(2)).tsv: $(HANDOFF_DIR)/$(DESIGN)_$(call handoff_tag,$(1),$(2)).lib \
        $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LEF) scripts/handoff/timing_ports.tcl \
        $(filter $(TIMER_LIB_DIR)/%,$(call timer_libs,$(2)))
	$$(call ports_recipe,model,$(1),$(2),$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call boundary_timing,$(mode),$(corner)))))

HANDOFF_TAGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_tag,$(mode),$(corner))))

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
# Models: every port's timing, every clock arc by edge and every clock pin
# figure within 5 ps of the flat block, or named untimed above. 5 ps is half a
# percent of the core_clk period.
MODEL_LIMIT := 5

# Input capacitance within 1 %. The writer copies the net's capacitance, so
# the two agree to rounding. 1 % of the largest, core_clk's 6.03 fF, moves the
# delay of a BUFx4 driver at the top by 0.13 ps at SS (2.1 ps per fF).
MODEL_CAP_LIMIT := 1

# Transition limits within 1 ps. Both take the tightest pin limit on the net
# less the wire's own slew (up to 4.7 ps, on the clock nets) and agree to
# rounding. 1 ps is 0.3 % of the cells' 320 ps limit.
MODEL_TRANSITION_LIMIT := 1

MODEL_LIMITS = --limit $(MODEL_LIMIT) --cap-limit $(MODEL_CAP_LIMIT) --transition-limit $(MODEL_TRANSITION_LIMIT)
MODEL_PAIRS  = $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TIMING)/flat_$(tag).tsv $(HANDOFF_TIMING)/model_$(tag).tsv)

$(MODEL_CHECK).pass: $(MODEL_PAIRS) scripts/handoff/model_check.py
	@rm -f $@
	python3 scripts/handoff/model_check.py $(MODEL_LIMITS) --out $(MODEL_CHECK).txt \
	    $(foreach mode,$(HANDOFF_MODES),--untimed '$(mode):$(MODEL_UNTIMED_$(mode))') $(MODEL_PAIRS)
	@touch $@

# Constraints: worst slack within 1 ps of the sign-off run, and each port's
# slack within 1 ps of that under the project's constraints
SDC_LIMIT := 1
SDC_PAIRS  = $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_TIMING)/facts_$(tag).txt $(HANDOFF_TIMING)/flat_$(tag).tsv)

$(SDC_CHECK).pass: $(SDC_PAIRS) scripts/handoff/sdc_check.py
	@rm -f $@
	python3 scripts/handoff/sdc_check.py --report $(HANDOFF_RUN)/report.json --limit $(SDC_LIMIT) \
	    --out $(SDC_CHECK).txt $(SDC_PAIRS)
	@touch $@

# ------------------------------------------------------------------------------
#  Fault cases
# ------------------------------------------------------------------------------
# Each check must fail on a known bad input: the FF model timed as if it were
# the SS one, functional constraints whose SS core_clk arrival is 2 ps late,
# and copies of the func SS model with one error each, which the comparison of
# that figure must find.
FAULT_DIR := $(HANDOFF_TIMING)/faults

# Edit of the model copy, and the failure that the model check must print
FAULT_EDIT_pin_capacitance_high     := scale in_valid 1.05
FAULT_SAYS_pin_capacitance_high     := pin capacitance: in_valid capacitance max differs
FAULT_EDIT_transition_limit_removed := drop out_ready max_transition
FAULT_SAYS_transition_limit_removed := transition limit: out_ready max_transition has no figure
FAULT_EDIT_clock_arc_late           := shift out_valid rising_edge 10
FAULT_SAYS_clock_arc_late           := clock arcs: out_valid clock_to_output_max rise at core_clk differs
FAULT_EDIT_clock_tree_late          := shift core_clk max_clock_tree_path 10
FAULT_SAYS_clock_tree_late          := clock pins: core_clk latency_max rise differs

# $(1): fault
define model_fault
@cp $(HANDOFF_DIR)/$(DESIGN)_func_SS.lib $(FAULT_DIR)/$(1).lib
@python3 tests/faults/liberty_edit.py $(FAULT_DIR)/$(1).lib $(FAULT_EDIT_$(1)) > $(FAULT_DIR)/$(1).edit \
    || { cat $(FAULT_DIR)/$(1).edit; exit 1; }
@$(call ports_env,model,func,SS,$(FAULT_DIR)/$(1).tsv) HANDOFF_LIBS='$(call model_libs,SS) $(FAULT_DIR)/$(1).lib' \
$(DEF_STEP) -log $(FAULT_DIR)/$(1).log scripts/handoff/timing_ports.tcl > $(FAULT_DIR)/$(1).out 2>&1 \
    || { echo "handoff-timing-faults: the model session of $(1) failed, see $(FAULT_DIR)/$(1).out"; exit 1; }
@if python3 scripts/handoff/model_check.py $(MODEL_LIMITS) --out $(FAULT_DIR)/$(1).txt \
        --untimed 'func:$(MODEL_UNTIMED_func)' $(HANDOFF_TIMING)/flat_func_SS.tsv $(FAULT_DIR)/$(1).tsv \
        > $(FAULT_DIR)/$(1).check; then \
    echo "handoff-timing-faults: the model check passed $(1)"; exit 1; fi
@grep -q 'FAIL model check: func SS $(FAULT_SAYS_$(1))' $(FAULT_DIR)/$(1).check \
    || { echo "handoff-timing-faults: the model check failed $(1) for another reason"; cat $(FAULT_DIR)/$(1).check; exit 1; }
@echo "$(1): $$(sed 's/^liberty_edit: [^:]*: //' $(FAULT_DIR)/$(1).edit)"
@grep -m 1 'FAIL model check: func SS $(FAULT_SAYS_$(1))' $(FAULT_DIR)/$(1).check
endef

handoff-timing-faults: private THREADS = 4
handoff-timing-faults: $(HANDOFF_DIR)/$(DESIGN)_func_FF.lib $(HANDOFF_DIR)/$(DESIGN)_func_SS.lib \
                       $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_TIMING)/flat_func_SS.tsv \
                       $(HANDOFF_TIMING)/facts_func_SS.txt
	@mkdir -p $(FAULT_DIR)
	@$(call ports_env,model,func,SS,$(FAULT_DIR)/model_func_SS.tsv) \
	HANDOFF_LIBS='$(call model_libs,SS) $(HANDOFF_DIR)/$(DESIGN)_func_FF.lib' \
	$(DEF_STEP) -log $(FAULT_DIR)/model_func_SS.log scripts/handoff/timing_ports.tcl > $(FAULT_DIR)/model_func_SS.out 2>&1 \
	    || { echo "handoff-timing-faults: the model session failed, see $(FAULT_DIR)/model_func_SS.out"; exit 1; }
	@if python3 scripts/handoff/model_check.py $(MODEL_LIMITS) --out $(FAULT_DIR)/model_check.txt \
	        --untimed 'func:$(MODEL_UNTIMED_func)' $(HANDOFF_TIMING)/flat_func_SS.tsv $(FAULT_DIR)/model_func_SS.tsv \
	        > $(FAULT_DIR)/model_check.log; then \
	    echo "handoff-timing-faults: the model check passed the FF model as SS"; exit 1; fi
	@grep -q 'differs by' $(FAULT_DIR)/model_check.log \
	    || { echo "handoff-timing-faults: the model check failed for another reason"; cat $(FAULT_DIR)/model_check.log; exit 1; }
	@grep -m 3 '^FAIL' $(FAULT_DIR)/model_check.log
	@awk '/^set port_clock_arrival/ { inside = 1 } \
	      inside && $$1 == "SS" { $$4 = sprintf("%.3f}", $$4 + 2) } \
	      /^}/ { inside = 0 } { print }' $(HANDOFF_DIR)/$(DESIGN)_func.sdc > $(FAULT_DIR)/$(DESIGN)_func.sdc
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(FAULT_DIR)/$(DESIGN)_func.sdc \
	    || { echo "handoff-timing-faults: the arrival table was not changed"; exit 1; }
	@$(call ports_env,flat,func,SS,$(FAULT_DIR)/flat_func_SS.tsv) HANDOFF_SDC=$(FAULT_DIR)/$(DESIGN)_func.sdc \
	$(DEF_STEP) -log $(FAULT_DIR)/flat_func_SS.log scripts/handoff/timing_ports.tcl > $(FAULT_DIR)/flat_func_SS.out 2>&1 \
	    || { echo "handoff-timing-faults: the flat session failed, see $(FAULT_DIR)/flat_func_SS.out"; exit 1; }
	@if python3 scripts/handoff/sdc_check.py --report $(HANDOFF_RUN)/report.json --limit $(SDC_LIMIT) \
	        --out $(FAULT_DIR)/sdc_check.txt $(HANDOFF_TIMING)/facts_func_SS.txt $(FAULT_DIR)/flat_func_SS.tsv \
	        > $(FAULT_DIR)/sdc_check.log; then \
	    echo "handoff-timing-faults: the sdc check passed a 2 ps arrival error"; exit 1; fi
	@grep -q 'under the project' $(FAULT_DIR)/sdc_check.log \
	    || { echo "handoff-timing-faults: the sdc check failed for another reason"; cat $(FAULT_DIR)/sdc_check.log; exit 1; }
	@grep -m 3 '^FAIL' $(FAULT_DIR)/sdc_check.log
	$(call model_fault,pin_capacitance_high)
	$(call model_fault,transition_limit_removed)
	$(call model_fault,clock_arc_late)
	$(call model_fault,clock_tree_late)
	@echo "handoff-timing-faults: every check failed on its bad input"
