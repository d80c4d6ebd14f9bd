# ==============================================================================
#  release_1_1.mk               release 1.1 ECO on the 1.0 layout
# ==============================================================================

# The ECO leaves rtl/, tb/ and model/ as released, so that the 1.0 layout still
# rebuilds byte for byte. Its patches are applied to a copy, which synthesis
# reads only as the reference of the equivalence checks, and the layout change
# is a stage on the 1.0 routed database.
ECO           := eco1
ECO_DIR       := build/$(ECO)
ECO_SRC       := $(ECO_DIR)/src
ECO_JSON      := designs/$(DESIGN)_$(ECO).json
ECO_CONFIG    := signoff/$(ECO)/$(DESIGN).toml
ECO_NAME      := $(DESIGN)-$(ECO)
ECO_PATCHES   := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_TREES     := rtl tb model
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR  := $(ECO_DIR)/flow
ECO_STAGE     := eco1
ECO_SCRIPT    := flow/eco1_write_dropped.tcl

# The start is the last stage of the 1.0 flow, named here and not through
# FLOW_DIR and FINAL_STAGE, which the sub-makes below point at the ECO.
RELEASE_FLOW_DIR := build/flow
ECO_START_DB     := $(RELEASE_FLOW_DIR)/12_eco.odb

# Files of the release flow that the ECO keeps as laid
ECO_KEPT := scan_chains.txt scan_kept.txt floorplan.json feed_points.json

# The sub-makes see the patched sources, the ECO's synthesis and its layout.
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
           FLOW_DIR=$(ECO_FLOW_DIR) FINAL_STAGE=$(ECO_STAGE) SIGNOFF_OUT=$(ECO_DIR)/signoff_scripts \
           BENCH_DIR=$(ECO_DIR)/tb EQUIV_DIR=$(ECO_DIR)/equiv

.PHONY: eco-source eco-synth eco-layout eco-final eco-netlist eco-bench eco-model-check eco-equiv \
        eco-signoff-scripts eco-checks eco-signoff-function eco-picture record-picture

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
ECO_TREE_FILES := $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f 2>/dev/null)))

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/$(ECO)"; exit 1; }
	touch $@

$(ECO_DIR)/source.sha256: FORCE $(ECO_TREE_FILES) $(ECO_PATCHES)
	@$(call refresh_sums,$@,$(ECO_TREE_FILES) $(ECO_PATCHES),$(ECO_TREES))

# ------------------------------------------------------------------------------
#  Reference netlist and checks of the patched sources
# ------------------------------------------------------------------------------
eco-synth: eco-source kit macros
	$(ECO_MAKE) synth

eco-bench: eco-source kit macros
	$(ECO_MAKE) bench

# The patched model's self-test, and the release 1.0 rule, which must fail it
eco-model-check: eco-source
	@if $(TCLSH) $(ECO_SRC)/model/selftest.tcl -widths '' -fault silent-drop > $(ECO_DIR)/model-fault.log 2>&1; then \
	  echo "FAIL eco model: the release 1.0 rule passed the table write items"; exit 1; fi
	@grep -q '^ *FAIL .*table writes' $(ECO_DIR)/model-fault.log \
	  || { echo "FAIL eco model: the fault run stopped without a table write item failing"; exit 1; }
	$(TCLSH) $(ECO_SRC)/model/selftest.tcl -widths 16 -blocks 2000 -others 2000

# ------------------------------------------------------------------------------
#  Layout stage on the release database
# ------------------------------------------------------------------------------
ECO_INPUTS = $(ECO_START_DB) $(ECO_SCRIPT) $(FLOW_COMMON) $(CORNER_INPUTS)

eco-layout: $(ECO_FLOW_DIR)/$(ECO_STAGE).odb

$(ECO_FLOW_DIR)/$(ECO_STAGE).odb: private THREADS = 8
$(ECO_FLOW_DIR)/$(ECO_STAGE).odb: $(ECO_FLOW_DIR)/$(ECO_STAGE).sha256
	mkdir -p $(ECO_FLOW_DIR)/reports
	cp $(addprefix $(RELEASE_FLOW_DIR)/,$(ECO_KEPT)) $(ECO_FLOW_DIR)/
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DB=$(ECO_START_DB) \
	$(PNR_STEP) -log $(ECO_FLOW_DIR)/$(ECO_STAGE).log $(ECO_SCRIPT) > /dev/null \
	    || { grep -h 'ERROR\|Error' $(ECO_FLOW_DIR)/$(ECO_STAGE).log | tail -5; exit 1; }
	grep -h '^eco:' $(ECO_FLOW_DIR)/$(ECO_STAGE).log

$(ECO_FLOW_DIR)/$(ECO_STAGE).sha256: FORCE $(ECO_INPUTS)
	@$(call refresh_sums,$@,$(ECO_INPUTS))

# Final DEF, netlist, GDS and picture by the release rules, in the ECO's folder
eco-final: eco-layout
	$(ECO_MAKE) final

eco-netlist: eco-layout
	$(ECO_MAKE) $(ECO_FLOW_DIR)/final.v

# ------------------------------------------------------------------------------
#  Own checks on the ECO
# ------------------------------------------------------------------------------
# Each target judges what is built and builds nothing, so that a fault planted
# in a built file stays in place.
eco-equiv:
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_FLOW_DIR)/final.v

eco-signoff-scripts:
	$(ECO_MAKE) signoff-scripts

# Own checks of make signoff on the ECO, each run even after one has failed
ECO_CHECKS := eco-signoff-scripts eco-equiv eco-model-check

eco-checks:
	$(call run_checks,$(ECO_CHECKS),$(ECO_DIR),eco-checks)

eco-signoff-function: eco-source kit macros
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO)-function -j $(JOBS)

# ------------------------------------------------------------------------------
#  Picture of the changed area
# ------------------------------------------------------------------------------
eco-picture: $(ECO_FLOW_DIR)/eco1_area.png

$(ECO_FLOW_DIR)/eco1_area.png: $(ECO_FLOW_DIR)/final.def flow/eco1_picture.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) $(DEF_STEP) -log $(ECO_FLOW_DIR)/eco1_picture.log flow/eco1_picture.tcl > /dev/null \
	    || { tail -5 $(ECO_FLOW_DIR)/eco1_picture.log; exit 1; }

# ------------------------------------------------------------------------------
#  Paths into write_dropped, before and after
# ------------------------------------------------------------------------------
# One session for each layout and corner, in functional mode, on wires that
# the session extracts itself.
ECO_PATH_DIR := $(ECO_DIR)/paths

# $(1): layout (release or eco), $(2): its final DEF, $(3): corner
define eco_path_session
$(ECO_PATH_DIR)/$(1)_$(3).txt: $(2) flow/eco1_paths.tcl
	@mkdir -p $(ECO_PATH_DIR)
	ECO_CORNER=$(3) ECO_DEF=$(2) ECO_RESULTS=$$@ ECO_SDC=$(SDC_FUNC) ECO_TECH_LEF=$(TECH_LEF) \
	ECO_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' ECO_LIBS='$(call corner_libs,$(3))' ECO_RCX=$(RCX_RULES) \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(ECO_PATH_DIR)/$(1)_$(3).log flow/eco1_paths.tcl > /dev/null \
	    || { grep -h 'ERROR\|Error' $(ECO_PATH_DIR)/$(1)_$(3).log | tail -5; rm -f $$@; exit 1; }
endef

ECO_PATH_CORNERS := SS TT FF
$(foreach corner,$(ECO_PATH_CORNERS),$(eval $(call eco_path_session,release,$(RELEASE_FLOW_DIR)/final.def,$(corner))))
$(foreach corner,$(ECO_PATH_CORNERS),$(eval $(call eco_path_session,eco,$(ECO_FLOW_DIR)/final.def,$(corner))))

.PHONY: eco-paths
eco-paths: $(foreach layout,release eco,$(ECO_PATH_CORNERS:%=$(ECO_PATH_DIR)/$(layout)_%.txt))
	@cat $^

# ------------------------------------------------------------------------------
#  Hand-off views of a release
# ------------------------------------------------------------------------------
# make handoff writes the views of release 4.1, the repaired low-power layout,
# from its passed sign-off run into build/handoff, and checks that its
# abstract keeps the outline and pins of release 4.0's. RELEASE=4.0, 3.1,
# 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0 write those of the other layouts into
# build/handoff-4.0, build/handoff-3.1 and so on; 4.0's abstract is checked
# against 3.1's, 3.1's against 3.0's, 2.1's against 2.0's and 1.2's against
# 1.1's. Each reads only a signed layout and rebuilds nothing.
RELEASE ?= 4.1

.PHONY: handoff
handoff:
ifeq ($(RELEASE),1.0)
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.0 HANDOFF_DIR=build/handoff-1.0
else ifeq ($(RELEASE),1.1)
	$(ECO_MAKE) handoff-views HANDOFF_RELEASE=1.1 HANDOFF_DIR=build/handoff-1.1 HANDOFF_RUN=build/signoff/$(ECO_NAME)
else ifeq ($(RELEASE),2.0)
	$(GRADE_MAKE) handoff-views HANDOFF_RELEASE=2.0 HANDOFF_DIR=build/handoff-2.0 HANDOFF_RUN=build/signoff/$(GRADE_NAME)
else ifeq ($(RELEASE),3.0)
	$(COMPACT_MAKE) handoff-views HANDOFF_RELEASE=3.0 HANDOFF_DIR=build/handoff-3.0 HANDOFF_RUN=build/signoff/$(COMPACT_NAME)
else ifeq ($(RELEASE),3.1)
	$(ECO2_MAKE) handoff-views HANDOFF_RELEASE=3.1 HANDOFF_DIR=build/handoff-3.1 HANDOFF_RUN=build/signoff/$(ECO2_NAME)
	$(MAKE) --no-print-directory eco2-abstract-compare
else ifeq ($(RELEASE),4.0)
	$(LP_MAKE) handoff-views HANDOFF_RELEASE=4.0 HANDOFF_DIR=build/handoff-4.0 HANDOFF_RUN=build/signoff/$(LP_NAME)
	$(MAKE) --no-print-directory lp-abstract-compare
else ifeq ($(RELEASE),2.1)
	$(ECO3_MAKE_$(GRADE)) handoff-views HANDOFF_RELEASE=2.1 HANDOFF_DIR=build/handoff-2.1 \
	    HANDOFF_RUN=build/signoff/$(GRADE_NAME)-$(ECO3)
	$(MAKE) --no-print-directory $(ECO3)-$(GRADE)-abstract-compare
else ifeq ($(RELEASE),1.2)
	$(ECO3_MAKE_$(ONE_X)) handoff-views HANDOFF_RELEASE=1.2 HANDOFF_DIR=build/handoff-1.2 \
	    HANDOFF_RUN=build/signoff/$(DESIGN)-$(ECO3)
	$(MAKE) --no-print-directory $(ECO3)-$(ONE_X)-abstract-compare
else ifeq ($(RELEASE),4.1)
	$(ECO3_MAKE_$(LP)) handoff-views HANDOFF_RELEASE=4.1 HANDOFF_DIR=build/handoff \
	    HANDOFF_RUN=build/signoff/$(LP_NAME)-$(ECO3)
	$(MAKE) --no-print-directory $(ECO3)-$(LP)-abstract-compare
else
	@echo "handoff: no release $(RELEASE); releases are 1.0, 1.1, 1.2, 2.0, 2.1, 3.0, 3.1, 4.0 and 4.1"; exit 1
endif

# ------------------------------------------------------------------------------
#  Picture for the run records
# ------------------------------------------------------------------------------
# The routed ECO layout at 0.1555 um per pixel, about 1,100 pixels wide
record-picture: $(ECO_DIR)/layout.png

$(ECO_DIR)/layout.png: $(ECO_FLOW_DIR)/final.def flow/route_picture.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) FLOW_STAGE=final FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(ECO_DIR)/layout_picture.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $(ECO_DIR)/layout_picture.log; exit 1; }
