# ==============================================================================
#  handoff.mk                   hand-off views of the signed-off block
# ==============================================================================

HANDOFF_DIR      := build/handoff
HANDOFF_RUN      := build/signoff/$(DESIGN)
HANDOFF_RELEASE  := 1.0
HANDOFF_DB       := $(FLOW_DIR)/$(FINAL_STAGE).odb
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v def)
HANDOFF_LEF    := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SPEFS  := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_FILES  := $(HANDOFF_LAYOUT) $(HANDOFF_LEF) $(HANDOFF_SPEFS)

# Timing models and constraints add their files in handoff_timing.mk.

.PHONY: handoff-views handoff-abstract

# ------------------------------------------------------------------------------
#  Sign-off run
# ------------------------------------------------------------------------------
# The views come only from a passed sign-off whose inputs are unchanged since.
# The database is tied to the signed DEF through the DEF of its own stage. No
# rule of the flow is a prerequisite here, so that this target never rebuilds
# the layout.
HANDOFF_SOURCES = $(HANDOFF_DB) $(FLOW_DIR)/$(FINAL_STAGE).def $(addprefix $(FLOW_DIR)/final.,def v gds) \
                  $(HANDOFF_CORNERS:%=$(HANDOFF_RUN)/parasitics/%.spef) $(SDC_FILES) \
                  $(FLOW_DIR)/floorplan.json $(FLOW_DIR)/feed_points.json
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
# The abstract is cut from the signed DEF in the layout viewer, because
# write_abstract_lef, in the router as in OpenROAD, takes the keep-out's routing
# blockages for metal and, at its default growth, covers the M7 supply pins
# with one obstruction.
# A warning while the DEF and its views are read fails, since a dropped via or
# cell would leave its metal out of the obstructions.
ABSTRACT_VIEWS = -rd top=$(DESIGN) -rd tech=$(TECH_LEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" \
                 -rd floorplan=$(FLOW_DIR)/floorplan.json

# $(1): DEF, $(2): abstract, $(3): log
define abstract_recipe
@$(KLAYOUT) -zz -r scripts/handoff/abstract_lef.py -rd def=$(1) -rd lef=$(2) $(ABSTRACT_VIEWS) > $(3) 2>&1 \
    || { tail -5 $(3); rm -f $(2); exit 1; }
@if grep -i 'warning' $(3); then echo "handoff: the layout was read with warnings"; rm -f $(2); exit 1; fi
@tail -1 $(3)
endef

$(HANDOFF_LEF): $(HANDOFF_DIR)/inputs.sha256 scripts/handoff/abstract_lef.py
	$(call abstract_recipe,$(FLOW_DIR)/final.def,$@,$(HANDOFF_DIR)/abstract.log)

# The same abstract and its check, without the sign-off gate and without the
# other views, for trials and the fault cases. Nothing here is a hand-off view.
ABSTRACT_DIR ?= build/abstract
ABSTRACT_LEF  = $(ABSTRACT_DIR)/$(DESIGN).lef

handoff-abstract:
	@mkdir -p $(ABSTRACT_DIR)
	$(call abstract_recipe,$(FLOW_DIR)/final.def,$(ABSTRACT_LEF),$(ABSTRACT_DIR)/abstract.log)
	@$(KLAYOUT) -zz -r scripts/handoff/check_abstract.py -rd lef=$(ABSTRACT_LEF) -rd def=$(FLOW_DIR)/final.def \
	    $(ABSTRACT_VIEWS) -rd layers=$(LAYERS_TCL) -rd settings=flow/settings.tcl \
	    -rd feeds=$(FLOW_DIR)/feed_points.json > $(ABSTRACT_DIR)/check.txt 2>&1; status=$$?; \
	cat $(ABSTRACT_DIR)/check.txt; \
	if grep -qi 'warning' $(ABSTRACT_DIR)/check.txt; then echo "handoff: the check read its views with warnings"; status=1; fi; \
	exit $$status

# ------------------------------------------------------------------------------
#  Check and manifest
# ------------------------------------------------------------------------------
# The views are read back in the open tool. A warning while they are read
# fails, and so does an error anywhere. The manifest is written only after a
# passing check, and its recipe takes the list of views at run time, when the
# timing include has added its files. The SLVT cell layout is compared with
# the release sum that views.mk gives.
handoff-views: private THREADS = 4
handoff-views: $(HANDOFF_FILES) flow/handoff_check.tcl scripts/handoff/check_abstract.py scripts/handoff/manifest.py
	@rm -f $(HANDOFF_DIR)/check.txt $(HANDOFF_MANIFEST)
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FILES='$(HANDOFF_FILES)' HANDOFF_KLAYOUT='$(KLAYOUT)' \
	HANDOFF_TIMER='$(OPENROAD) -no_init -no_splash -exit' \
	$(DEF_STEP) -log $(HANDOFF_DIR)/check.log flow/handoff_check.tcl > $(HANDOFF_DIR)/check.out 2>&1; status=$$?; \
	cat $(HANDOFF_DIR)/check.txt 2>/dev/null || tail -5 $(HANDOFF_DIR)/check.out; \
	if sed '/^handoff: constraints/q' $(HANDOFF_DIR)/check.log | grep '\[WARNING' \
	    || grep '\[ERROR' $(HANDOFF_DIR)/check.log; then \
	    echo "handoff: the views read back with warnings or errors"; status=1; fi; \
	test $$status -ne 0 || python3 scripts/handoff/manifest.py --release $(HANDOFF_RELEASE) --run $(HANDOFF_RUN) --check $(HANDOFF_DIR)/check.txt \
	    $(CELL_GDS:%=--kit-gds %) --kit-reference $(notdir $(KIT_SLVT_GDS))=$(KIT_SLVT_SHA256) \
	    --out $(HANDOFF_MANIFEST) $(HANDOFF_FILES) || status=1; \
	exit $$status
