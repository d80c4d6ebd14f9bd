# ==============================================================================
#  Makefile                    Bridgton-ESS build, checks and sign-off
# ==============================================================================

DESIGN  := bridgton_ess
SIGNOFF := signoff
CONFIG  := signoff/$(DESIGN).toml
JOBS    ?= 8

# The design file names the RTL and bench that synthesis and the benches read.
DESIGN_JSON ?= design.json

.DEFAULT_GOAL := help

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-eco ci-grade ci-compact signoff signoff-function signoff-early trial-synth release-sums

# ------------------------------------------------------------------------------
#  Kit folders
# ------------------------------------------------------------------------------
# Nothing may be written into the installed kit, so make stops before any rule
# runs when an output folder lies inside it.
KIT_FOLDERS := $(shell realpath -m $(FLOW_HOME) $(or $(PDK_ROOT),/opt/pdk))
OUTPUT_DIRS := $(shell realpath -m build $(FLOW_DIR) $(SYNTH_DIR) $(KIT_DIR) $(MACRO_DIR) $(BENCH_DIR) \
                 $(SIGNOFF_OUT) $(HANDOFF_DIR) $(EQUIV_DIR))
INSIDE_KIT  := $(strip $(foreach kit,$(KIT_FOLDERS),$(filter $(kit) $(kit)/%,$(OUTPUT_DIRS))))
ifneq ($(INSIDE_KIT),)
$(error output folders inside the installed kit: $(INSIDE_KIT))
endif

help:
	@echo "make ci          checks of every landing: function, flow to placement, equivalence, early sign-off"
	@echo "make signoff     rebuild 1.0, the 1.1 ECO, the 140 GBd grade, the compact derivative and its 3.1 ECO"
	@echo "                 to GDS, the whole sign-off and own scripts of each"
	@echo "make eco-final   release 1.1: patched copy, ECO stage on the 1.0 routed layout, GDS"
	@echo "make place       synthesis and layout through detailed placement"
	@echo "make grade-place the 140 GBd grade through detailed placement (grade-final to GDS)"
	@echo "make compact-place  the compact derivative through detailed placement (compact-final to GDS)"
	@echo "make eco2-final  release 3.1: patched copy, ECO stage on the compact routed layout, GDS"
	@echo "make handoff     hand-off views of release 3.1 from its passed sign-off run (RELEASE=3.0, 2.0, 1.1 or 1.0 for those)"
	@echo "make handoff-abstract  abstract LEF and its check alone, without the sign-off run"
	@echo "make trial-synth synthesis at n = 12 and 14 for the window-length record"
	@echo "make model-check reference model self-test"
	@echo "make cases       regenerate tests/cases from the model"

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------
CI_CHECKS := lock,design,bench,coverage,mutants

signoff-function: kit macros
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff/function -j $(JOBS)

EARLY_OUT ?= build/signoff/early

signoff-early: 7_detail_place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/7_detail_place.def --out $(EARLY_OUT) -j $(JOBS)

# Release 1.1: its function checks, the ECO stage on the routed 1.0 layout and
# the proof of the ECO netlist against the patched RTL
ci-eco: eco-signoff-function eco-model-check eco-synth eco-netlist
	$(MAKE) --no-print-directory eco-equiv

# The 140 GBd speed grade: its function checks, its layout through detailed
# placement with the floorplan check, the proof of its placed netlist and the
# early sign-off on its placed DEF
ci-grade: grade-signoff-function grade-place
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory grade-signoff-early

# The compact derivative: its function checks, its layout through detailed
# placement with the floorplan and spare checks, the proof of its placed
# netlist and the early sign-off on its placed DEF
ci-compact: compact-signoff-function compact-place
	$(MAKE) --no-print-directory compact-signoff-spares
	$(MAKE) --no-print-directory compact-equiv
	$(MAKE) --no-print-directory compact-signoff-early

ci: kit-gds signoff-function signoff-reads model-check views-check place check_floorplan equiv signoff-early ci-eco \
    ci-grade ci-compact
	@echo "ci: 11 passed, 0 failed"

# ------------------------------------------------------------------------------
#  Trial synthesis
# ------------------------------------------------------------------------------
# The window length was chosen from these counts and the default n = 16 run.
trial-synth:
	$(MAKE) synth SYNTH_DIR=build/synth_n12 SYNTH_PARAMETERS=N=12
	$(MAKE) synth SYNTH_DIR=build/synth_n14 SYNTH_PARAMETERS=N=14

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------
# Release 1.0, the ECO of release 1.1, the 140 GBd speed grade, the compact
# derivative and its ECO of release 3.1 are each judged by the own scripts and
# the sign-off command, side by side, and any of them failing fails. A release
# run passes SIGNOFF_FLAGS=--release, a run that records figures --record.
SIGNOFF_FLAGS ?=
SIDE_JOBS     ?= 3
SIDE_LOGS     := build/signoff_logs

# $(1): own checks target, $(2): configuration, $(3): log
side_signoff = { $(MAKE) --no-print-directory $(1) && status=0 || status=1; \
                 $(SIGNOFF) run $(2) -j $(SIDE_JOBS) $(SIGNOFF_FLAGS) || status=1; exit $$status; } > $(3) 2>&1

signoff: kit-gds views-check final signoff/$(DESIGN).power.toml eco-synth eco-final \
         grade-synth grade-final signoff/$(GRADE)/power.toml compact-synth compact-final signoff/$(COMPACT)/power.toml \
         eco2-synth eco2-final
	@mkdir -p $(SIDE_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory release-sums || status=1; \
	( $(call side_signoff,signoff-scripts,$(CONFIG),$(SIDE_LOGS)/1.0.log) ) & first=$$!; \
	( $(call side_signoff,eco-checks,$(ECO_CONFIG),$(SIDE_LOGS)/1.1.log) ) & second=$$!; \
	( $(call side_signoff,grade-checks,$(GRADE_CONFIG),$(SIDE_LOGS)/2.0.log) ) & third=$$!; \
	( $(call side_signoff,compact-checks,$(COMPACT_CONFIG),$(SIDE_LOGS)/3.0.log) ) & fourth=$$!; \
	( $(call side_signoff,eco2-checks,$(ECO2_CONFIG),$(SIDE_LOGS)/3.1.log) ) & fifth=$$!; \
	for job in $$first $$second $$third $$fourth $$fifth; do wait $$job || status=1; done; \
	for release in 1.0 1.1 2.0 3.0 3.1; do \
	  echo "== $$release"; grep -h '^PASS\|^FAIL\|^SIGNOFF\|checks: \|scripts: ' $(SIDE_LOGS)/$$release.log; done; \
	exit $$status

# The released layouts must rebuild byte for byte as release 3.0 recorded
# them.
release-sums:
	@sha256sum --check --quiet signoff/release_3_0.sha256 \
	  && echo "PASS release sums: the 1.0, 1.1, 2.0 and 3.0 final DEF, netlist and GDS equal the release 3.0 record" \
	  || { echo "FAIL release sums: a 1.0, 1.1, 2.0 or 3.0 final file differs from the release 3.0 record"; exit 1; }

# The sign-off's power sources follow the floorplan's feed array.
signoff/$(DESIGN).power.toml: $(FLOW_DIR)/1_floorplan.odb scripts/feed_points_toml.py
	python3 scripts/feed_points_toml.py $(FLOW_DIR)/feed_points.json $@
