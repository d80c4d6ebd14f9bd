# ==============================================================================
#  release_eco3.mk              releases 1.2, 2.1 and 4.1, core reset ECOs
# ==============================================================================

# The repair of the core reset against the register-domain crossings is one
# RTL patch, eco/eco3, applied to a copy of the sources of releases 1.1, 2.0
# and 4.0. Each copy is synthesized only as the reference of the equivalence
# checks, and the layout change is a stage on that release's routed
# database. Nothing that rebuilds 1.1, 2.0 or 4.0 changes.
ECO3         := eco3
ECO3_PATCHES := $(sort $(wildcard eco/$(ECO3)/*.patch))
ECO3_SCRIPT  := flow/eco3_reset_crossing.tcl
ONE_X        := 1x
ECO3_LEVELS  := $(ONE_X) $(GRADE) $(LP)

# Per level: the release's patches, its flow folder and last stage, its make,
# its name and the files of its flow that the ECO keeps as laid. Release 1.1
# is itself an ECO, so its last stage is that ECO's.
ECO3_BASE_PATCHES_$(ONE_X)  = $(ECO_PATCHES)
ECO3_BASE_PATCHES_$(GRADE)  = $(GRADE_PATCHES)
ECO3_BASE_PATCHES_$(LP)     = $(LP_PATCHES)
ECO3_RELEASE_FLOW_$(ONE_X)  = $(ECO_FLOW_DIR)
ECO3_RELEASE_FLOW_$(GRADE)  = $(GRADE_FLOW)
ECO3_RELEASE_FLOW_$(LP)     = $(LP_FLOW)
ECO3_RELEASE_STAGE_$(ONE_X) = $(ECO_STAGE)
ECO3_RELEASE_STAGE_$(GRADE) = 12_eco
ECO3_RELEASE_STAGE_$(LP)    = 12_eco
ECO3_BASE_MAKE_$(ONE_X)     = $(ECO_MAKE)
ECO3_BASE_MAKE_$(GRADE)     = $(GRADE_MAKE)
ECO3_BASE_MAKE_$(LP)        = $(LP_MAKE)
ECO3_NAME_$(ONE_X)          = $(DESIGN)
ECO3_NAME_$(GRADE)          = $(GRADE_NAME)
ECO3_NAME_$(LP)             = $(LP_NAME)
ECO3_KEPT_$(ONE_X)          = $(ECO_KEPT)
ECO3_KEPT_$(GRADE)          = $(ECO_KEPT)
ECO3_KEPT_$(LP)             = $(ECO_KEPT) spares.txt

# Hand-off folders and release numbers of each level's release and its ECO
ECO3_NUMBERS_$(ONE_X)       = 1.1 1.2
ECO3_NUMBERS_$(GRADE)       = 2.0 2.1
ECO3_NUMBERS_$(LP)          = 4.0 4.1
ECO3_HANDOFFS_$(ONE_X)      = build/handoff-1.1 build/handoff-1.2
ECO3_HANDOFFS_$(GRADE)      = build/handoff-2.0 build/handoff-2.1
ECO3_HANDOFFS_$(LP)         = build/handoff-4.0 build/handoff

# The 1.1, 2.0 and 4.0 final files must equal the release 4.0 record before
# an ECO stage starts from their databases.
ECO3_RECORD := signoff/release_4_0.sha256

# $(1): level
define eco3_rules
ECO3_DIR_$(1)    := build/$(ECO3)/$(1)
ECO3_SRC_$(1)    := build/$(ECO3)/$(1)/src
ECO3_FLOW_$(1)   := build/$(ECO3)/$(1)/flow
ECO3_JSON_$(1)    = designs/$$(ECO3_NAME_$(1))_$(ECO3).json
ECO3_CONFIG_$(1)  = signoff/$(ECO3)/$$(ECO3_NAME_$(1)).toml
ECO3_START_$(1)   = $$(ECO3_RELEASE_FLOW_$(1))/$$(ECO3_RELEASE_STAGE_$(1)).odb

ECO3_MAKE_$(1) = $$(ECO3_BASE_MAKE_$(1)) DESIGN_JSON=$$(ECO3_JSON_$(1)) CONFIG=$$(ECO3_CONFIG_$(1)) \
    SYNTH_DIR=$$(ECO3_DIR_$(1))/synth FLOW_DIR=$$(ECO3_FLOW_$(1)) FINAL_STAGE=$(ECO3) \
    SIGNOFF_OUT=$$(ECO3_DIR_$(1))/signoff_scripts BENCH_DIR=$$(ECO3_DIR_$(1))/tb \
    EQUIV_DIR=$$(ECO3_DIR_$(1))/equiv ABSTRACT_DIR=$$(ECO3_DIR_$(1))/abstract \
    EARLY_OUT=build/signoff/$(ECO3)-$(1)-early \
    SIGNOFF_EXTRA_CHECKS='$$(if $$(filter $(LP),$(1)),signoff-spares) signoff-crossing-rtl' \
    ECO3_START_DB=$$(ECO3_START_$(1)) ECO3_RELEASE_FLOW=$$(ECO3_RELEASE_FLOW_$(1)) \
    ECO3_KEPT_FILES='$$(addprefix $$(ECO3_RELEASE_FLOW_$(1))/,$$(ECO3_KEPT_$(1)))'

.PHONY: $(ECO3)-$(1)-source $(ECO3)-$(1)-synth $(ECO3)-$(1)-layout $(ECO3)-$(1)-final $(ECO3)-$(1)-equiv \
        $(ECO3)-$(1)-checks $(ECO3)-$(1)-signoff-function $(ECO3)-$(1)-abstract-compare \
        $(ECO3)-$(1)-models-compare $(ECO3)-$(1)-picture

# Patched copy
$(ECO3)-$(1)-source: $$(ECO3_SRC_$(1))/applied

$$(ECO3_SRC_$(1))/applied: $$(ECO3_DIR_$(1))/source.sha256
	rm -rf $$(ECO3_SRC_$(1))
	mkdir -p $$(ECO3_SRC_$(1))
	cp -r $$(ECO_TREES) $$(ECO3_SRC_$(1))/
	@for patch in $$(ECO3_BASE_PATCHES_$(1)) $$(ECO3_PATCHES); do \
	  echo "$(ECO3) $(1): $$$$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $$(ECO3_SRC_$(1)) < $$$$patch || { rm -rf $$(ECO3_SRC_$(1)); exit 1; }; \
	done
	@test -n "$$(ECO3_PATCHES)" || { echo "$(ECO3): no patch in eco/$(ECO3)"; exit 1; }
	touch $$@

$$(ECO3_DIR_$(1))/source.sha256: FORCE $$(GRADE_TREE_FILES) $$(ECO3_BASE_PATCHES_$(1)) $$(ECO3_PATCHES)
	@$$(call refresh_sums,$$@,$$(GRADE_TREE_FILES) $$(ECO3_BASE_PATCHES_$(1)) $$(ECO3_PATCHES),$$(ECO_TREES))

# Reference netlist of the patched sources
$(ECO3)-$(1)-synth: $(ECO3)-$(1)-source kit macros
	$$(ECO3_MAKE_$(1)) synth

# Layout stage on the release database, inside the level's make, so that the
# stage reads the level's constraints and settings
$(ECO3)-$(1)-layout: $(ECO3)-$(1)-source
	$$(ECO3_MAKE_$(1)) $(ECO3)-stage

# Final DEF, netlist, GDS and picture by the release rules, in the ECO's folder
$(ECO3)-$(1)-final: $(ECO3)-$(1)-layout
	$$(ECO3_MAKE_$(1)) final

# Own checks on the ECO, which judge what is built and build nothing
$(ECO3)-$(1)-equiv:
	$$(ECO3_MAKE_$(1)) equiv EQUIV_NETLIST=$$(ECO3_FLOW_$(1))/final.v

$(ECO3)-$(1)-signoff-%:
	$$(ECO3_MAKE_$(1)) signoff-$$*

$(ECO3)-$(1)-make-%:
	$$(ECO3_MAKE_$(1)) $$*

# The ECO keeps the slot of its release, so its abstract must keep the outline
# and pins of the release's abstract. Both are cut from built final DEFs.
$(ECO3)-$(1)-abstract-compare:
	+$$(ECO3_BASE_MAKE_$(1)) handoff-abstract ABSTRACT_DIR=$$(ECO3_DIR_$(1))/abstract_release
	+$$(ECO3_MAKE_$(1)) handoff-abstract
	python3 scripts/handoff/compare_abstract.py --reference $$(ECO3_DIR_$(1))/abstract_release/$$(DESIGN).lef \
	    --layout $$(ECO3_DIR_$(1))/abstract/$$(DESIGN).lef

# Clock insertion and port arcs of the functional models of the release and
# its ECO at each corner, from the views that make handoff wrote
$(ECO3)-$(1)-models-compare:
	@for corner in $$(HANDOFF_CORNERS); do \
	  echo "== func $$$$corner"; \
	  python3 scripts/handoff/compare_models.py \
	      $$(word 1,$$(ECO3_HANDOFFS_$(1)))/$$(DESIGN)_func_$$$$corner.lib \
	      $$(word 2,$$(ECO3_HANDOFFS_$(1)))/$$(DESIGN)_func_$$$$corner.lib --names $$(ECO3_NUMBERS_$(1)) || exit 1; \
	done

# The routed ECO layout at 0.1555 um per pixel, for the run records
$(ECO3)-$(1)-picture: $$(ECO3_DIR_$(1))/layout.png

$$(ECO3_DIR_$(1))/layout.png: $$(ECO3_FLOW_$(1))/final.def flow/route_picture.tcl
	FLOW_DIR=$$(ECO3_FLOW_$(1)) FLOW_STAGE=final FLOW_PICTURE=$$@ FLOW_PICTURE_RESOLUTION=0.1555 \
	$$(DEF_STEP) -log $$(ECO3_DIR_$(1))/layout_picture.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $$(ECO3_DIR_$(1))/layout_picture.log; exit 1; }

$(ECO3)-$(1)-checks:
	$$(call run_checks,$(ECO3)-$(1)-signoff-scripts $(ECO3)-$(1)-equiv $(ECO3)-$(1)-abstract-compare,$$(ECO3_DIR_$(1)),$(ECO3)-$(1)-checks)

$(ECO3)-$(1)-signoff-function: $(ECO3)-$(1)-source kit macros
	$$(SIGNOFF) run $$(ECO3_CONFIG_$(1)) --only lock,design,bench --out build/signoff/$(ECO3)-$(1)-function -j $$(JOBS)
endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_rules,$(level))))

# ------------------------------------------------------------------------------
#  ECO stage, run by a level's make
# ------------------------------------------------------------------------------
ECO3_START_DB     ?=
ECO3_RELEASE_FLOW ?=
ECO3_KEPT_FILES   ?=
ECO3_INPUTS      = $(ECO3_START_DB) $(ECO3_SCRIPT) $(FLOW_COMMON) $(CORNER_INPUTS)

.PHONY: $(ECO3)-stage

$(ECO3)-stage: $(FLOW_DIR)/$(ECO3).odb

$(FLOW_DIR)/$(ECO3).odb: private THREADS = 8
$(FLOW_DIR)/$(ECO3).odb: $(FLOW_DIR)/$(ECO3).sha256
	@test -n '$(ECO3_START_DB)' || { echo "$(ECO3): no start database, run the stage through a level's target"; exit 1; }
	@grep '  $(ECO3_RELEASE_FLOW)/' $(ECO3_RECORD) | sha256sum --check --quiet \
	  || { echo "$(ECO3): the final files in $(ECO3_RELEASE_FLOW) differ from the release 4.0 record"; exit 1; }
	mkdir -p $(FLOW_DIR)/reports
	cp $(ECO3_KEPT_FILES) $(FLOW_DIR)/
	ECO_START_DB=$(ECO3_START_DB) \
	$(PNR_STEP) -log $(FLOW_DIR)/$(ECO3).log $(ECO3_SCRIPT) > /dev/null \
	    || { grep -h 'ERROR\|Error' $(FLOW_DIR)/$(ECO3).log | tail -5; exit 1; }
	grep -h '^$(ECO3):' $(FLOW_DIR)/$(ECO3).log

$(FLOW_DIR)/$(ECO3).sha256: FORCE $(ECO3_INPUTS)
	@$(call refresh_sums,$@,$(ECO3_INPUTS))
