# ==============================================================================
#  release_2_0.mk               140 GBd speed grade, a second layout
# ==============================================================================

# The speed grade is the release 1.1 copy (rtl/, tb/ and model/ with eco/eco1
# applied) with its own RTL patches, laid out anew in the 1.x outline by the
# same flow scripts. Its constraints, design file, sign-off configuration and
# build folder are its own, so that no input of the 1.x databases changes.
GRADE         := 140gbd
GRADE_NAME    := $(DESIGN)_$(GRADE)
GRADE_DIR     := build/$(GRADE)
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_JSON    := designs/$(GRADE_NAME).json
GRADE_CONFIG  := signoff/$(GRADE_NAME).toml
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard speed_grade/*.patch))
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_FLOW    := $(GRADE_DIR)/flow

# The grade keeps the pins of the 1.x layouts, which the 1.0 floorplan gives.
GRADE_PIN_DEF := $(RELEASE_FLOW_DIR)/1_floorplan.def

# Period of the grade's bench and own checks, from its design file
GRADE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_JSON)"))["clocks"][0]["period_ns"])')

# The sub-makes see the patched sources, the grade's constraints, synthesis,
# layout and check folders.
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_JSON) CONFIG=$(GRADE_CONFIG) \
             SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_FLOW) \
             SDC_FUNC=$(GRADE_SDC_DIR)/$(GRADE_NAME)_func.sdc SDC_SHIFT=$(GRADE_SDC_DIR)/$(GRADE_NAME)_shift.sdc \
             SDC_FILES='$(sort $(wildcard $(GRADE_SDC_DIR)/*.sdc))' BENCH_PERIOD=$(GRADE_PERIOD) \
             SIGNOFF_OUT=$(GRADE_DIR)/signoff_scripts BENCH_DIR=$(GRADE_DIR)/tb EQUIV_DIR=$(GRADE_DIR)/equiv \
             EARLY_OUT=build/signoff/$(GRADE)-early ABSTRACT_DIR=$(GRADE_DIR)/abstract STAGE_SCRIPT_DIR=flow/$(GRADE) \
             FLOW_PIN_DEF=$(GRADE_PIN_DEF) STAGE_EXTRA_1_floorplan=$(GRADE_PIN_DEF)

.PHONY: grade-source grade-synth grade-place grade-route grade-final grade-equiv grade-bench \
        grade-checks grade-signoff-function grade-signoff-early grade-classes

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
GRADE_TREE_FILES := $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f 2>/dev/null)))

grade-source: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(GRADE_DIR)/source.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_TREES) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(GRADE_SRC) < $$patch || { rm -rf $(GRADE_SRC); exit 1; }; \
	done
	touch $@

$(GRADE_DIR)/source.sha256: FORCE $(GRADE_TREE_FILES) $(GRADE_PATCHES)
	@$(call refresh_sums,$@,$(GRADE_TREE_FILES) $(GRADE_PATCHES),$(ECO_TREES))

# ------------------------------------------------------------------------------
#  Synthesis and layout
# ------------------------------------------------------------------------------
grade-synth: grade-source kit macros
	$(GRADE_MAKE) synth

grade-place: grade-synth 1_floorplan
	$(GRADE_MAKE) place

grade-route: grade-synth 1_floorplan
	$(GRADE_MAKE) route

grade-final: grade-synth 1_floorplan
	$(GRADE_MAKE) final

grade-bench: grade-source kit macros
	$(GRADE_MAKE) bench

grade-equiv:
	$(GRADE_MAKE) equiv

# ------------------------------------------------------------------------------
#  Path classes
# ------------------------------------------------------------------------------
# The worst setup path of each core_clk path class under the grade's
# constraints of CLASS_MODE, at SS. CLASS_DEF names the layout; a routed one
# is timed on extracted wires, anything else on placement estimates.
CLASS_MODE       ?= func
CLASS_DEF        ?= $(GRADE_FLOW)/final.def
CLASS_PARASITICS ?= $(if $(filter %final.def,$(CLASS_DEF)),extracted,placement)
CLASS_OUT        ?= $(GRADE_DIR)/classes/$(basename $(notdir $(CLASS_DEF)))_$(CLASS_MODE)
CLASS_SDC_FILE   ?= $(GRADE_SDC_DIR)/$(GRADE_NAME)_$(CLASS_MODE).sdc

grade-classes:
	@mkdir -p $(CLASS_OUT)
	CLASS_CORNER=SS CLASS_MODE=$(CLASS_MODE) CLASS_DEF=$(CLASS_DEF) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_RESULTS=$(CLASS_OUT)/SS.txt \
	CLASS_SDC=$(CLASS_SDC_FILE) CLASS_TECH_LEF=$(TECH_LEF) \
	CLASS_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' CLASS_LIBS='$(call corner_libs,SS)' CLASS_RCX=$(RCX_RULES) \
	CLASS_WIRE_RC=$(WIRE_RC) \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(CLASS_OUT)/SS.log flow/path_classes.tcl > /dev/null \
	    || { grep -h 'ERROR\|Error' $(CLASS_OUT)/SS.log | tail -5; exit 1; }
	@cat $(CLASS_OUT)/SS.txt

# ------------------------------------------------------------------------------
#  Sign-off inputs and checks
# ------------------------------------------------------------------------------
# The grade's power sources follow its own floorplan's feed array.
signoff/$(GRADE)/power.toml: $(GRADE_FLOW)/1_floorplan.odb scripts/feed_points_toml.py
	python3 scripts/feed_points_toml.py $(GRADE_FLOW)/feed_points.json $@

# Each own sign-off script on the grade's layout, as make grade-signoff-NAME:
# scripts (all of them), floorplan, slvt, layers, clocks-SS-func and so on
grade-signoff-%:
	$(GRADE_MAKE) signoff-$*

# Own checks of make signoff on the grade, each run even after one has failed
GRADE_CHECKS := grade-signoff-scripts grade-equiv grade-abstract-compare

grade-checks:
	$(call run_checks,$(GRADE_CHECKS),$(GRADE_DIR),grade-checks,EQUIV_NETLIST=$(GRADE_FLOW)/final.v)

grade-signoff-function: grade-source kit macros
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/$(GRADE)-function -j $(JOBS)

grade-signoff-early: grade-synth 1_floorplan
	$(GRADE_MAKE) signoff-early

# ------------------------------------------------------------------------------
#  Picture for the run records
# ------------------------------------------------------------------------------
# The routed layout of the grade at 0.1555 um per pixel, about 1,100 pixels
# wide, as for release 1.1
.PHONY: grade-picture

grade-picture: $(GRADE_DIR)/layout.png

$(GRADE_DIR)/layout.png: $(GRADE_FLOW)/final.def flow/route_picture.tcl
	FLOW_DIR=$(GRADE_FLOW) FLOW_STAGE=final FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(GRADE_DIR)/layout_picture.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $(GRADE_DIR)/layout_picture.log; exit 1; }
