# ==============================================================================
#  release_4_0.mk               low-power revision of the compact derivative
# ==============================================================================

# Release 4.0 is a new layout in the slot of the compact derivative. Its
# sources are the release 3.1 copy (rtl/ with eco/eco1, the speed grade's
# patches and eco/eco2) with the patches in low_power/, and its bench is
# release 3.1's. It reads the compact derivative's floorplan and placement
# scripts, and its own stage scripts in flow/lp come first.
LP         := lp
LP_NAME    := $(COMPACT_NAME)_$(LP)
LP_DIR     := build/$(LP)
LP_SRC     := $(LP_DIR)/src
LP_JSON    := designs/$(LP_NAME).json
LP_CONFIG  := signoff/$(LP_NAME).toml
LP_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard low_power/*.patch))
LP_FLOW    := $(LP_DIR)/flow

LP_SETTINGS := flow/$(COMPACT)/settings.tcl flow/$(LP)/settings.tcl

# The sub-makes see the derivative's settings with the patched sources and
# the revision's own folders, settings and stage scripts.
LP_MAKE = $(COMPACT_MAKE) DESIGN_JSON=$(LP_JSON) CONFIG=$(LP_CONFIG) SYNTH_DIR=$(LP_DIR)/synth \
          FLOW_DIR=$(LP_FLOW) SIGNOFF_OUT=$(LP_DIR)/signoff_scripts BENCH_DIR=$(LP_DIR)/tb \
          EQUIV_DIR=$(LP_DIR)/equiv ABSTRACT_DIR=$(LP_DIR)/abstract EARLY_OUT=build/signoff/$(LP)-early \
          STAGE_SCRIPT_DIR='flow/$(LP) flow/$(COMPACT)' FLOW_SETTINGS='$(LP_SETTINGS)' PNR_HOOKS=tools/pnr_hooks_lp.tcl

.PHONY: lp-source lp-synth lp-place lp-route lp-final lp-equiv lp-bench lp-checks \
        lp-signoff-function lp-signoff-early lp-power-units lp-abstract-compare

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
lp-source: $(LP_SRC)/applied

$(LP_SRC)/applied: $(LP_DIR)/source.sha256
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_TREES) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  echo "lp: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(LP_SRC) < $$patch || { rm -rf $(LP_SRC); exit 1; }; \
	done
	touch $@

$(LP_DIR)/source.sha256: FORCE $(GRADE_TREE_FILES) $(LP_PATCHES)
	@$(call refresh_sums,$@,$(GRADE_TREE_FILES) $(LP_PATCHES),$(ECO_TREES))

# ------------------------------------------------------------------------------
#  Synthesis and layout
# ------------------------------------------------------------------------------
# The floorplan takes its pin order from the 1.0 floorplan, as the compact
# derivative's does.
lp-synth: lp-source kit macros
	$(LP_MAKE) synth

lp-place: lp-synth 1_floorplan
	$(LP_MAKE) place

lp-route: lp-synth 1_floorplan
	$(LP_MAKE) route

lp-final: lp-synth 1_floorplan
	$(LP_MAKE) final

lp-bench: lp-source kit macros
	$(LP_MAKE) bench

lp-equiv:
	$(LP_MAKE) equiv

# ------------------------------------------------------------------------------
#  Sign-off inputs and checks
# ------------------------------------------------------------------------------
# The revision's power sources follow its own floorplan's feed array.
signoff/$(LP)/power.toml: $(LP_FLOW)/1_floorplan.odb scripts/feed_points_toml.py
	python3 scripts/feed_points_toml.py --sources-only $(LP_FLOW)/feed_points.json $@

# Own checks of make signoff on the revision, each run even after one has
# failed
LP_CHECKS := lp-signoff-scripts lp-equiv lp-abstract-compare lp-power-table

lp-checks:
	$(call run_checks,$(LP_CHECKS),$(LP_DIR),lp-checks,EQUIV_NETLIST=$(LP_FLOW)/final.v)

lp-signoff-function: lp-source kit macros
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out build/signoff/$(LP)-function -j $(JOBS)

lp-signoff-early: lp-synth 1_floorplan
	$(LP_MAKE) signoff-early

# Each own sign-off script on the revision's layout, as make lp-signoff-NAME
lp-signoff-%:
	$(LP_MAKE) signoff-$*

# Any target of the shared rules on the revision, as make lp-make-NAME
lp-make-%:
	$(LP_MAKE) $*

# ------------------------------------------------------------------------------
#  Abstract against release 3.1
# ------------------------------------------------------------------------------
# Release 4.0 drops into the 3.x slot, so its abstract must keep the outline
# and pins of the release 3.1 abstract. Both are cut from built final DEFs,
# 3.1's into a folder of this rule's own, since the 3.1 hand-off may cut its
# abstract at the same time.
lp-abstract-compare:
	+$(ECO2_MAKE) handoff-abstract ABSTRACT_DIR=$(LP_DIR)/abstract_3_1
	+$(LP_MAKE) handoff-abstract ABSTRACT_DIR=$(LP_DIR)/abstract
	python3 scripts/handoff/compare_abstract.py --reference $(LP_DIR)/abstract_3_1/$(DESIGN).lef \
	    --layout $(LP_DIR)/abstract/$(DESIGN).lef

# ------------------------------------------------------------------------------
#  Picture for the run records
# ------------------------------------------------------------------------------
# The routed layout at 0.1555 um per pixel, as for the compact derivative
.PHONY: lp-picture

lp-picture: $(LP_DIR)/layout.png

$(LP_DIR)/layout.png: $(LP_FLOW)/final.def flow/route_picture.tcl
	FLOW_DIR=$(LP_FLOW) FLOW_STAGE=final FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(LP_DIR)/layout_picture.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $(LP_DIR)/layout_picture.log; exit 1; }

# ------------------------------------------------------------------------------
#  Power by unit
# ------------------------------------------------------------------------------
# The sign-off command's power check alone, in a folder of its own, and its
# per-instance power summed by unit, which must add up to its power_mw. The
# run's table and report are copied beside the sum, because the sign-off
# command's faults copy no file of its own output folders. POWER_RUN names
# the folder that holds them and POWER_NETLIST the final netlist that the
# run read, so that the sum also serves the release 3.1 layout.
POWER_RUN     ?= $(LP_DIR)/power_run
POWER_NETLIST ?= $(LP_FLOW)/final.v
POWER_LIMITS  ?= signoff/$(LP_NAME).limits.toml
POWER_TABLE   ?= $(LP_DIR)/power_units

.PHONY: lp-power-table

lp-power-table:
	$(SIGNOFF) run $(LP_CONFIG) --only power --out build/signoff/$(LP)-power -j $(SIDE_JOBS)
	rm -rf $(LP_DIR)/power_run
	mkdir -p $(LP_DIR)/power_run/power
	cp build/signoff/$(LP)-power/report.json $(LP_DIR)/power_run/
	cp build/signoff/$(LP)-power/power/instances.tsv $(LP_DIR)/power_run/power/
	$(MAKE) --no-print-directory lp-power-units

lp-power-units:
	@mkdir -p $(POWER_TABLE)
	@python3 scripts/signoff/power_units.py $(POWER_RUN) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	    --json $(POWER_TABLE)/$(notdir $(POWER_RUN)).json > $(POWER_TABLE)/$(notdir $(POWER_RUN)).txt; \
	  status=$$?; cat $(POWER_TABLE)/$(notdir $(POWER_RUN)).txt; exit $$status

# ------------------------------------------------------------------------------
#  Path classes
# ------------------------------------------------------------------------------
# The worst setup path of each core_clk path class on the revision's layout,
# as make compact-classes gives them for the compact derivative
.PHONY: lp-classes

lp-classes:
	$(MAKE) --no-print-directory grade-classes CLASS_DEF=$(or $(LP_CLASS_DEF),$(LP_FLOW)/final.def) \
	    CLASS_SDC_FILE=constraints/$(DESIGN)_$(CLASS_MODE).sdc \
	    CLASS_OUT=$(LP_DIR)/classes/$(basename $(notdir $(or $(LP_CLASS_DEF),final.def)))_$(CLASS_MODE)

# ------------------------------------------------------------------------------
#  Hand-off models against release 3.1
# ------------------------------------------------------------------------------
# Clock insertion and the port arcs of the functional models of releases 3.1
# and 4.0 at each corner, from the views that make handoff wrote, for the
# integration notes. Nothing is rebuilt.
LP_MODEL_REFERENCE ?= build/handoff-3.1
LP_MODEL_NEW       ?= build/handoff-4.0

.PHONY: lp-models-compare

lp-models-compare:
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "== func $$corner"; \
	  python3 scripts/handoff/compare_models.py $(LP_MODEL_REFERENCE)/$(DESIGN)_func_$$corner.lib \
	      $(LP_MODEL_NEW)/$(DESIGN)_func_$$corner.lib --names 3.1 4.0 || exit 1; \
	done
