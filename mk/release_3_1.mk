# ==============================================================================
#  release_3_1.mk               release 3.1 metal-only ECO, compact layout
# ==============================================================================

# The ECO leaves every input of the compact derivative as released. Its
# patches are applied to a copy of the derivative's sources, which synthesis
# reads only as the reference of the equivalence checks, and the layout change
# is a stage on the compact routed database that rewires spare cells.
ECO2          := eco2
ECO2_NAME     := $(COMPACT_NAME)-$(ECO2)
ECO2_DIR      := build/$(ECO2)
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_JSON     := designs/$(COMPACT_NAME)_$(ECO2).json
ECO2_CONFIG   := signoff/$(ECO2)/$(COMPACT_NAME).toml
ECO2_PATCHES  := $(GRADE_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_FLOW     := $(ECO2_DIR)/flow
ECO2_STAGE    := eco2
ECO2_SCRIPT   := flow/eco2_address_dropped.tcl
ECO2_START_DB := $(COMPACT_FLOW)/12_eco.odb
ECO2_USED     := $(ECO2_FLOW)/spares_used.txt

# The sub-makes see the derivative's settings with the patched sources, the
# ECO's synthesis and layout, and the spares that the ECO used.
ECO2_MAKE = $(COMPACT_MAKE) DESIGN_JSON=$(ECO2_JSON) CONFIG=$(ECO2_CONFIG) SYNTH_DIR=$(ECO2_DIR)/synth \
            FLOW_DIR=$(ECO2_FLOW) FINAL_STAGE=$(ECO2_STAGE) SIGNOFF_OUT=$(ECO2_DIR)/signoff_scripts \
            BENCH_DIR=$(ECO2_DIR)/tb EQUIV_DIR=$(ECO2_DIR)/equiv ABSTRACT_DIR=$(ECO2_DIR)/abstract \
            EARLY_OUT=build/signoff/$(ECO2)-early SPARES_USED=$(ECO2_USED)

.PHONY: eco2-source eco2-synth eco2-layout eco2-final eco2-bench eco2-model-check eco2-equiv eco2-checks \
        eco2-signoff-function eco2-signoff-backend

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
eco2-source: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_TREES) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || { rm -rf $(ECO2_SRC); exit 1; }; \
	done
	touch $@

$(ECO2_DIR)/source.sha256: FORCE $(GRADE_TREE_FILES) $(ECO2_PATCHES)
	@$(call refresh_sums,$@,$(GRADE_TREE_FILES) $(ECO2_PATCHES),$(ECO_TREES))

# ------------------------------------------------------------------------------
#  Reference netlist and checks of the patched sources
# ------------------------------------------------------------------------------
eco2-synth: eco2-source kit macros
	$(ECO2_MAKE) synth

eco2-bench: eco2-source kit macros
	$(ECO2_MAKE) bench

# The patched model's self-test, and the rule of releases 1.1 to 3.0, which
# must fail it
eco2-model-check: eco2-source
	@if $(TCLSH) $(ECO2_SRC)/model/selftest.tcl -widths '' -fault address-alias > $(ECO2_DIR)/model-fault.log 2>&1; then \
	  echo "FAIL eco2 model: the release 3.0 rule passed the table write items"; exit 1; fi
	@grep -q '^ *FAIL .*table writes' $(ECO2_DIR)/model-fault.log \
	  || { echo "FAIL eco2 model: the fault run stopped without a table write item failing"; exit 1; }
	$(TCLSH) $(ECO2_SRC)/model/selftest.tcl -widths 16 -blocks 2000 -others 2000

# ------------------------------------------------------------------------------
#  Layout stage on the release 3.0 database
# ------------------------------------------------------------------------------
# The inputs are named here in full, so that the sub-makes, which add the
# derivative's settings to the common flow files, read the same list.
ECO2_INPUTS = $(ECO2_START_DB) $(ECO2_SCRIPT) flow/lib.tcl flow/settings.tcl flow/$(COMPACT)/settings.tcl \
              $(LAYERS_TCL) $(SDC_FILES) $(CORNER_INPUTS) $(ECO2_DIR)/slew_caps.tcl

# Length caps of the spare cells' nets, from the slow corner's RVT tables at
# the Liberty slew limit
ECO2_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
                    OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R

$(ECO2_DIR)/slew_caps.tcl: scripts/eco/slew_caps.py $(WIRE_RC)
	mkdir -p $(ECO2_DIR)
	python3 scripts/eco/slew_caps.py --lib $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_CELL_LIBS)) \
	    --cells $(ECO2_SPARE_CELLS) --wire-rc $(WIRE_RC) --limit 320 > $@ || { rm -f $@; exit 1; }

# The compact layout is built first, and its final files must equal the
# release 3.0 record before the stage starts from its database.
eco2-layout: compact-final $(ECO2_FLOW)/$(ECO2_STAGE).odb

$(ECO2_FLOW)/$(ECO2_STAGE).odb: private THREADS = 8
$(ECO2_FLOW)/$(ECO2_STAGE).odb: $(ECO2_FLOW)/$(ECO2_STAGE).sha256
	@grep '  $(COMPACT_FLOW)/' signoff/release_3_0.sha256 | sha256sum --check --quiet \
	  || { echo "eco2: the compact layout's final files differ from the release 3.0 record"; exit 1; }
	mkdir -p $(ECO2_FLOW)/reports
	cp $(addprefix $(COMPACT_FLOW)/,$(ECO_KEPT) spares.txt) $(ECO2_FLOW)/
	FLOW_DIR=$(ECO2_FLOW) FLOW_SETTINGS=flow/$(COMPACT)/settings.tcl ECO_START_DB=$(ECO2_START_DB) \
	ECO_LENGTH_CAPS=$(ECO2_DIR)/slew_caps.tcl \
	$(PNR_STEP) -log $(ECO2_FLOW)/$(ECO2_STAGE).log $(ECO2_SCRIPT) > /dev/null \
	    || { grep -h 'ERROR\|Error' $(ECO2_FLOW)/$(ECO2_STAGE).log | tail -5; exit 1; }
	grep -h '^eco2:' $(ECO2_FLOW)/$(ECO2_STAGE).log

$(ECO2_FLOW)/$(ECO2_STAGE).sha256: FORCE $(ECO2_INPUTS)
	@$(call refresh_sums,$@,$(ECO2_INPUTS))

# Final DEF, netlist, GDS and picture by the release rules, in the ECO's folder
eco2-final: eco2-layout
	$(ECO2_MAKE) final

# ------------------------------------------------------------------------------
#  Own checks on the ECO
# ------------------------------------------------------------------------------
# Each target judges what is built and builds nothing, so that a fault planted
# in a built file stays in place.
# The proof pairs the spare flip-flop with the RTL register that it holds by
# name, from the ECO stage's list. Without the pairing the proof was still
# searching after 20 minutes, and with it the proof takes seconds.
eco2-equiv:
	@test -s $(ECO2_FLOW)/register_pairs.txt || { echo "FAIL equiv: no $(ECO2_FLOW)/register_pairs.txt"; exit 1; }
	$(ECO2_MAKE) equiv EQUIV_NETLIST=$(ECO2_FLOW)/final.v \
	    EQUIV_PAIRS="$$(grep -v '^#' $(ECO2_FLOW)/register_pairs.txt)"

# Any own sign-off script on the ECO layout, as make eco2-signoff-NAME
eco2-signoff-%:
	$(ECO2_MAKE) signoff-$*

# Own checks of make signoff on the ECO, each run even after one has failed
ECO2_CHECKS := eco2-signoff-scripts eco2-equiv eco2-model-check eco2-gds-compare

eco2-checks:
	$(call run_checks,$(ECO2_CHECKS),$(ECO2_DIR),eco2-checks)

eco2-signoff-function: eco2-source kit macros
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/$(ECO2)-function -j $(JOBS)

# The sign-off command's electrical and slack checks on the ECO layout, ahead
# of the whole run
eco2-signoff-backend: eco2-final
	$(SIGNOFF) run $(ECO2_CONFIG) --only slack,electrical --out build/signoff/$(ECO2)-backend -j $(JOBS)

# ------------------------------------------------------------------------------
#  Abstract against release 3.0
# ------------------------------------------------------------------------------
# A metal-only change keeps the slot of release 3.0, so the abstract of the
# ECO layout must keep the outline and pins of the 3.0 abstract. Both are cut
# from built final DEFs, and nothing is rebuilt.
.PHONY: eco2-abstract-compare

eco2-abstract-compare:
	+$(COMPACT_MAKE) handoff-abstract ABSTRACT_DIR=$(COMPACT_DIR)/abstract
	+$(ECO2_MAKE) handoff-abstract ABSTRACT_DIR=$(ECO2_DIR)/abstract
	python3 scripts/handoff/compare_abstract.py --reference $(COMPACT_DIR)/abstract/$(DESIGN).lef \
	    --layout $(ECO2_DIR)/abstract/$(DESIGN).lef

# ------------------------------------------------------------------------------
#  GDS layers against release 3.0
# ------------------------------------------------------------------------------
# The base layers and the cells' places must equal those of the 3.0 GDS, as
# its release record lists them, and the changed wiring layers are named.
ECO2_LAYERS_REFERENCE := runs/2026-12-26-release-3.0/gds_layers.txt

.PHONY: eco2-gds-layers eco2-gds-compare

eco2-gds-layers: $(ECO2_DIR)/gds_layers.txt

$(ECO2_DIR)/gds_layers.txt: $(ECO2_FLOW)/final.gds scripts/handoff/gds_layers.py
	$(SIGNOFF_PYTHON) scripts/handoff/gds_layers.py $< --lyp $(KIT_DIR)/asap7_7layer.lyp --top $(DESIGN) > $@ \
	    || { rm -f $@; exit 1; }

eco2-gds-compare: $(ECO2_DIR)/gds_layers.txt
	$(SIGNOFF_PYTHON) scripts/handoff/compare_gds_layers.py $(ECO2_LAYERS_REFERENCE) $<

# ------------------------------------------------------------------------------
#  Pictures for the run records
# ------------------------------------------------------------------------------
# The used spares with the rerouted nets, and the routed ECO layout at
# 0.1555 um per pixel
.PHONY: eco2-pictures

eco2-pictures: $(ECO2_FLOW)/final.def flow/eco2_picture.tcl flow/route_picture.tcl
	FLOW_DIR=$(ECO2_FLOW) $(DEF_STEP) -log $(ECO2_FLOW)/eco2_picture.log flow/eco2_picture.tcl > /dev/null \
	    || { tail -5 $(ECO2_FLOW)/eco2_picture.log; exit 1; }
	FLOW_DIR=$(ECO2_FLOW) FLOW_STAGE=final FLOW_PICTURE=$(ECO2_DIR)/layout.png FLOW_PICTURE_RESOLUTION=0.1555 \
	$(DEF_STEP) -log $(ECO2_DIR)/layout_picture.log flow/route_picture.tcl > /dev/null \
	    || { tail -5 $(ECO2_DIR)/layout_picture.log; exit 1; }

# Any target of the shared rules on the ECO layout, as make eco2-make-NAME
eco2-make-%:
	$(ECO2_MAKE) $*
