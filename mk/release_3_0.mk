# ==============================================================================
#  release_3_0.mk               compact derivative, a third layout
# ==============================================================================

# The compact derivative takes the sources of the 140 GBd grade (its patched
# copy under build/140gbd/src) at the 1.x period and constraints, and lays
# them out in a smaller outline with spare cells. Its design file, sign-off
# configuration, layout settings, stage scripts and build folder are its own.
COMPACT        := compact
COMPACT_NAME   := $(DESIGN)_$(COMPACT)
COMPACT_DIR    := build/$(COMPACT)
COMPACT_JSON   := designs/$(COMPACT_NAME).json
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml
COMPACT_FLOW   := $(COMPACT_DIR)/flow

COMPACT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(COMPACT_JSON)"))["clocks"][0]["period_ns"])')

# The sub-makes see the patched sources, the 1.x constraints, and the
# derivative's synthesis, layout and check folders. Its layout settings come
# on top of the shared ones.
COMPACT_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(COMPACT_JSON) CONFIG=$(COMPACT_CONFIG) \
               SYNTH_DIR=$(COMPACT_DIR)/synth FLOW_DIR=$(COMPACT_FLOW) BENCH_PERIOD=$(COMPACT_PERIOD) \
               SIGNOFF_OUT=$(COMPACT_DIR)/signoff_scripts BENCH_DIR=$(COMPACT_DIR)/tb EQUIV_DIR=$(COMPACT_DIR)/equiv \
               EARLY_OUT=build/signoff/$(COMPACT)-early ABSTRACT_DIR=$(COMPACT_DIR)/abstract \
               STAGE_SCRIPT_DIR=flow/$(COMPACT) FLOW_SETTINGS=flow/$(COMPACT)/settings.tcl \
               FLOW_PIN_DEF=$(GRADE_PIN_DEF) STAGE_EXTRA_1_floorplan='$(COMPACT_FLOOR_INPUTS)' \
               SIGNOFF_EXTRA_CHECKS=signoff-spares

# The floorplan's own parts, and the 1.x floorplan whose pin order it keeps
COMPACT_FLOOR_INPUTS = $(GRADE_PIN_DEF) flow/$(COMPACT)/macros.tcl flow/$(COMPACT)/spares.tcl

.PHONY: compact-synth compact-place compact-route compact-final compact-equiv compact-checks \
        compact-signoff-function compact-signoff-early compact-classes

# ------------------------------------------------------------------------------
#  Synthesis and layout
# ------------------------------------------------------------------------------
# The floorplan takes its pin order from the 1.0 floorplan, which the layout
# targets build first.
compact-synth: grade-source kit macros
	$(COMPACT_MAKE) synth

compact-place: compact-synth 1_floorplan
	$(COMPACT_MAKE) place

compact-route: compact-synth 1_floorplan
	$(COMPACT_MAKE) route

compact-final: compact-synth 1_floorplan
	$(COMPACT_MAKE) final

compact-equiv:
	$(COMPACT_MAKE) equiv

# ------------------------------------------------------------------------------
#  Sign-off inputs and checks
# ------------------------------------------------------------------------------
# The derivative's power sources follow its own floorplan's feed array.
signoff/$(COMPACT)/power.toml: $(COMPACT_FLOW)/1_floorplan.odb scripts/feed_points_toml.py
	python3 scripts/feed_points_toml.py $(COMPACT_FLOW)/feed_points.json $@

# Own checks of make signoff on the derivative, each run even after one has
# failed
COMPACT_CHECKS := compact-signoff-scripts compact-equiv

compact-checks:
	$(call run_checks,$(COMPACT_CHECKS),$(COMPACT_DIR),compact-checks,EQUIV_NETLIST=$(COMPACT_FLOW)/final.v)

compact-signoff-function: grade-source kit macros
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/$(COMPACT)-function -j $(JOBS)

compact-signoff-early: compact-synth 1_floorplan
	$(COMPACT_MAKE) signoff-early

# Each own sign-off script on the derivative's layout, as make
# compact-signoff-NAME
compact-signoff-%:
	$(COMPACT_MAKE) signoff-$*

# The worst setup path of each core_clk path class on the derivative's layout,
# under the 1.x constraints, as make grade-classes gives them for the grade
compact-classes:
	$(MAKE) --no-print-directory grade-classes CLASS_DEF=$(or $(COMPACT_CLASS_DEF),$(COMPACT_FLOW)/final.def) \
	    CLASS_SDC_FILE=constraints/$(DESIGN)_$(CLASS_MODE).sdc \
	    CLASS_OUT=$(COMPACT_DIR)/classes/$(basename $(notdir $(or $(COMPACT_CLASS_DEF),final.def)))_$(CLASS_MODE)

# Any target of the shared rules on the derivative, as make compact-make-NAME
# (compact-make-3_global_place, compact-make-route and so on)
compact-make-%:
	$(COMPACT_MAKE) $*

# ------------------------------------------------------------------------------
#  Pictures for the run records
# ------------------------------------------------------------------------------
# The routed layout, and the placement with its grid and congestion, at
# 0.1555 um per pixel, about 1,000 pixels wide
COMPACT_PICTURES := $(COMPACT_DIR)/pictures

.PHONY: compact-pictures

compact-pictures: $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/7_detail_place.def
	@mkdir -p $(COMPACT_PICTURES)
	FLOW_DIR=$(COMPACT_FLOW) FLOW_STAGE=final FLOW_PICTURE=$(COMPACT_PICTURES)/layout.png FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(COMPACT_PICTURES)/layout.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $(COMPACT_PICTURES)/layout.log; exit 1; }
	FLOW_DIR=$(COMPACT_FLOW) FLOW_STAGE=7_detail_place FLOW_PICTURE_DIR=$(COMPACT_PICTURES) FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(COMPACT_PICTURES)/placement.log flow/pictures.tcl > /dev/null \
	    || { tail -5 $(COMPACT_PICTURES)/placement.log; exit 1; }

# ------------------------------------------------------------------------------
#  GDS layer inventory
# ------------------------------------------------------------------------------
# Shapes and a digest for every layer of the final GDS, and one digest over
# the base layers and the cells' places, against which a metal-only change
# is shown to leave the base layers as they are
.PHONY: compact-gds-layers

compact-gds-layers: $(COMPACT_DIR)/gds_layers.txt

$(COMPACT_DIR)/gds_layers.txt: $(COMPACT_FLOW)/final.gds scripts/handoff/gds_layers.py
	$(SIGNOFF_PYTHON) scripts/handoff/gds_layers.py $< --lyp $(KIT_DIR)/asap7_7layer.lyp --top $(DESIGN) > $@ \
	    || { rm -f $@; exit 1; }
	tail -1 $@
