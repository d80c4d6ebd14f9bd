# ==============================================================================
#  handoff_timing.mk            timing models and constraints for hand-off
# ==============================================================================

HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_SDCS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILES)))

HANDOFF_TIMING_FILES := $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_FILES        += $(HANDOFF_TIMING_FILES)

handoff: $(HANDOFF_TIMING_FILES)

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The mode files source the common one from their own folder.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%: constraints/% $(HANDOFF_DIR)/inputs.sha256
	cp $< $@

# ------------------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------------------
# write_timing_model can count the clock port's driving cell into every arc
# (25 ps on ASAP7 in OpenROAD), so the models are written from a copy of the
# functional constraints without set_driving_cell. The top sets its own drive.
MODEL_SDC_DIR := $(HANDOFF_DIR)/model_sdc
MODEL_SDC     := $(MODEL_SDC_DIR)/$(notdir $(SDC_FUNC))

$(MODEL_SDC): $(SDC_FILES)
	@mkdir -p $(MODEL_SDC_DIR)
	for sdc in $(SDC_FILES); do sed '/^ *set_driving_cell /d' $$sdc > $(MODEL_SDC_DIR)/$$(basename $$sdc); done
	@if grep -n 'set_driving_cell' $(MODEL_SDC_DIR)/*.sdc; then \
	    echo "handoff: set_driving_cell is left in the model constraints"; rm -f $@; exit 1; fi

handoff_libs = $(call cell_libs,$(1)) $(MACROS:%=$(MACRO_DIR)/%_$(1).lib)

$(HANDOFF_LIBS): private THREADS = 4
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) \
                 flow/handoff_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SDC=$(MODEL_SDC) HANDOFF_SPEF=$< HANDOFF_MODEL=$@ \
	$(PNR_STEP) -log $(HANDOFF_DIR)/timing_$*.log flow/handoff_timing.tcl > /dev/null \
	    || { grep -h 'ERROR\|Error' $(HANDOFF_DIR)/timing_$*.log | tail -5; rm -f $@; exit 1; }

