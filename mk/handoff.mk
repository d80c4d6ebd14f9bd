# ==============================================================================
#  handoff.mk                   hand-off views of the signed-off block
# ==============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_RUN     := build/signoff/$(DESIGN)
HANDOFF_DB      := $(FLOW_DIR)/$(FINAL_STAGE).odb
HANDOFF_CORNERS := SS TT FF

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v def)
HANDOFF_LEF    := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SPEFS  := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_FILES  := $(HANDOFF_LAYOUT) $(HANDOFF_LEF) $(HANDOFF_SPEFS)

# Timing models and constraints add their files in handoff_timing.mk.

.PHONY: handoff

# ------------------------------------------------------------------------------
#  Sign-off run
# ------------------------------------------------------------------------------
# The views come only from a passed sign-off whose inputs are unchanged since.
# The database is tied to the signed DEF through the DEF of its own stage. No
# rule of the flow is a prerequisite here, so that this target never rebuilds
# the layout.
HANDOFF_SOURCES = $(HANDOFF_DB) $(FLOW_DIR)/$(FINAL_STAGE).def $(addprefix $(FLOW_DIR)/final.,def v gds) \
                  $(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/parasitics/%.spef) $(SDC_FILES)
HANDOFF_SIGNED  = $(HANDOFF_DIR)/signoff_inputs.sha256

$(HANDOFF_DIR)/inputs.sha256: FORCE
	@mkdir -p $(HANDOFF_DIR)
	@grep -q '^ *"verdict": "PASS"' $(HANDOFF_RUN)/report.json \
	    || { echo "handoff: no passed sign-off in $(HANDOFF_RUN)"; exit 1; }
	@sed -n '/^ "inputs": {/,/^ }/ s/^ *"\([^"]*\)": "\([0-9a-f]\{64\}\)".*/\2  \1/p' \
	    $(HANDOFF_RUN)/report.json > $(HANDOFF_SIGNED)
	@grep -q '  $(FLOW_DIR)/final.def$$' $(HANDOFF_SIGNED) \
	    || { echo "handoff: the sign-off report lists no $(FLOW_DIR)/final.def"; exit 1; }
	@sha256sum --check --quiet $(HANDOFF_SIGNED) \
	    || { echo "handoff: inputs changed since the sign-off run"; exit 1; }
	@cmp -s $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/final.def \
	    || { echo "handoff: $(HANDOFF_DB) is not the signed layout"; exit 1; }
	@$(call refresh_sums,$@,$(HANDOFF_SOURCES),$(HANDOFF_CORNERS))

# ------------------------------------------------------------------------------
#  Layout and parasitics
# ------------------------------------------------------------------------------
$(HANDOFF_LAYOUT): $(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_DIR)/inputs.sha256
	cp $(FLOW_DIR)/final.$* $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_RUN)/parasitics/$*.spef $@

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------
$(HANDOFF_LEF): private THREADS = 4
$(HANDOFF_LEF): $(HANDOFF_DIR)/inputs.sha256 flow/handoff_abstract.tcl
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ \
	$(PNR_STEP) -log $(HANDOFF_DIR)/abstract.log flow/handoff_abstract.tcl > /dev/null \
	    || { grep -h 'ERROR\|Error' $(HANDOFF_DIR)/abstract.log | tail -5; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------
# The views are read back in the open tool. A warning while they are read
# fails, and so does an error anywhere.
handoff: private THREADS = 4
handoff: $(HANDOFF_FILES) flow/handoff_check.tcl
	@rm -f $(HANDOFF_DIR)/check.txt
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FILES='$(HANDOFF_FILES)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	$(DEF_STEP) -log $(HANDOFF_DIR)/check.log flow/handoff_check.tcl > $(HANDOFF_DIR)/check.out 2>&1; status=$$?; \
	cat $(HANDOFF_DIR)/check.txt 2>/dev/null || tail -5 $(HANDOFF_DIR)/check.out; \
	if sed '/^handoff: constraints/q' $(HANDOFF_DIR)/check.log | grep '\[WARNING' \
	    || grep '\[ERROR' $(HANDOFF_DIR)/check.log; then \
	    echo "handoff: the views read back with warnings or errors"; status=1; fi; \
	exit $$status
