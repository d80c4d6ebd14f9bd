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

.PHONY: help ci ci-eco ci-grade ci-compact ci-eco2 ci-lp signoff signoff-function signoff-early trial-synth release-sums \
        release-sums-4-0 release-sums-4-1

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
	@echo "make signoff     rebuild 1.0, the 1.1 ECO and its 1.2 ECO, the 140 GBd grade, its 2.1 ECO, the"
	@echo "                 compact derivative, its 3.1 ECO, the 4.0 low-power layout and its 4.1 ECO to GDS,"
	@echo "                 the whole sign-off and own scripts of each"
	@echo "make eco-final   release 1.1: patched copy, ECO stage on the 1.0 routed layout, GDS"
	@echo "make place       synthesis and layout through detailed placement"
	@echo "make grade-place the 140 GBd grade through detailed placement (grade-final to GDS)"
	@echo "make compact-place  the compact derivative through detailed placement (compact-final to GDS)"
	@echo "make eco2-final  release 3.1: patched copy, ECO stage on the compact routed layout, GDS"
	@echo "make lp-place    release 4.0, the low-power layout, through detailed placement (lp-final to GDS)"
	@echo "make eco3-1x-final, eco3-140gbd-final, eco3-lp-final  releases 1.2, 2.1 and 4.1: patched copies,"
	@echo "                 ECO stages on the 1.1, 2.0 and 4.0 routed layouts, GDS"
	@echo "make handoff     hand-off views of release 4.1 from its passed sign-off run (RELEASE=1.2, 4.0, 3.1, 3.0,"
	@echo "                 2.1, 2.0, 1.1 or 1.0 for those)"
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

# Release 3.1: its function checks and the patched model's self-test. The
# ECO stage and its proof need the compact route, so they run in make signoff.
ci-eco2: eco2-signoff-function eco2-model-check

# Release 4.0: its function checks, its layout through detailed placement with
# the floorplan and spare checks, the proof of its placed netlist and the
# early sign-off on its placed DEF
ci-lp: lp-signoff-function lp-place
	$(MAKE) --no-print-directory lp-signoff-spares
	$(MAKE) --no-print-directory lp-equiv
	$(MAKE) --no-print-directory lp-signoff-early

# The layouts' parts run side by side in lanes of CI_THREADS threads each,
# once the inputs that several lanes read are built: the kit, the macro
# views, the patched copies and the 1.0 floorplan. The 1.0 flow and the 1.1
# ECO on its route share one lane. The function checks of 1.0 with the macro
# read check, model and views take a lane, those of 1.1 and 3.1 another,
# those of 2.1 and 4.1 with the crossing bench a third, and those of 1.2 with
# the crossing bench a fourth. Each lane writes a log, and a lane that fails
# shows its tail.
CI_THREADS ?= 3
CI_LOGS    := build/ci
CI_LANES   := layout-1x grade compact lp function-1x function-eco function-eco3 function-eco3-1x

.PHONY: $(CI_LANES:%=ci-lane-%)

ci-lane-layout-1x: place check_floorplan equiv signoff-early eco-synth eco-netlist
	$(MAKE) --no-print-directory eco-equiv

ci-lane-grade: ci-grade

ci-lane-compact: ci-compact

ci-lane-lp: ci-lp

ci-lane-function-1x: signoff-function signoff-reads model-check views-check

ci-lane-function-eco: eco-signoff-function eco-model-check ci-eco2

# Releases 2.1 and 4.1: their function checks and the crossing bench on both
# patched copies. The ECO stages and their proofs need the routed layouts, so
# they run in make signoff.
ci-lane-function-eco3: $(ECO3)-$(GRADE)-signoff-function $(ECO3)-$(LP)-signoff-function
	$(MAKE) --no-print-directory $(ECO3)-$(GRADE)-signoff-crossing-rtl
	$(MAKE) --no-print-directory $(ECO3)-$(LP)-signoff-crossing-rtl

# Release 1.2: its function checks and the crossing bench on its patched copy
ci-lane-function-eco3-1x: $(ECO3)-$(ONE_X)-signoff-function
	$(MAKE) --no-print-directory $(ECO3)-$(ONE_X)-signoff-crossing-rtl

ci: kit-gds kit macros eco-source grade-source eco2-source lp-source $(ECO3)-$(GRADE)-source $(ECO3)-$(LP)-source \
    $(ECO3)-$(ONE_X)-source 1_floorplan
	@mkdir -p $(CI_LOGS)
	@pids=""; \
	for lane in $(CI_LANES); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory ci-lane-$$lane THREADS=$(CI_THREADS) JOBS=$(CI_THREADS) > $(CI_LOGS)/$$lane.log 2>&1; \
	    status=$$?; echo "$$lane $$status $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$lane.status ) & \
	  pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  read -r name status seconds < $(CI_LOGS)/$$lane.status; \
	  if [ "$$status" = 0 ]; then echo "ci: lane $$lane passed in $$seconds s"; passed=$$((passed + 1)); \
	  else echo "ci: lane $$lane FAILED after $$seconds s, end of $(CI_LOGS)/$$lane.log:"; \
	       tail -20 $(CI_LOGS)/$$lane.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
# Release 1.0, the ECOs of releases 1.1 and 1.2, the 140 GBd speed grade, its
# ECO of release 2.1, the compact derivative, its ECO of release 3.1, the
# low-power layout of release 4.0 and its ECO of release 4.1 are each judged
# by the own scripts and the sign-off command, and any of them failing fails.
# They run in five lanes side by side, two after each other in a lane, since
# eight runs started together overran the machine's 47 GB with their bench
# compiles. A release run passes SIGNOFF_FLAGS=--release, a run that records
# figures --record.
SIGNOFF_FLAGS ?=
SIDE_JOBS     ?= 3
SIDE_LOGS     := build/signoff_logs

# $(1): own checks target, $(2): configuration, $(3): log
side_signoff = { $(MAKE) --no-print-directory $(1) && status=0 || status=1; \
                 $(SIGNOFF) run $(2) -j $(SIDE_JOBS) $(SIGNOFF_FLAGS) || status=1; exit $$status; } > $(3) 2>&1

# One lane: $(1) to $(3) as above for the first run, $(4) to $(6) for the second
side_lane = ( lane=0; ( $(call side_signoff,$(1),$(2),$(3)) ) || lane=1; \
              ( $(call side_signoff,$(4),$(5),$(6)) ) || lane=1; exit $$lane )

signoff: kit-gds views-check final signoff/$(DESIGN).power.toml eco-synth eco-final \
         grade-synth grade-final signoff/$(GRADE)/power.toml compact-synth compact-final signoff/$(COMPACT)/power.toml \
         eco2-synth eco2-final lp-synth lp-final signoff/$(LP)/power.toml \
         $(ECO3)-$(GRADE)-synth $(ECO3)-$(GRADE)-final $(ECO3)-$(LP)-synth $(ECO3)-$(LP)-final \
         $(ECO3)-$(ONE_X)-synth $(ECO3)-$(ONE_X)-final
	@mkdir -p $(SIDE_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory release-sums || status=1; \
	$(MAKE) --no-print-directory release-sums-4-0 || status=1; \
	$(MAKE) --no-print-directory release-sums-4-1 || status=1; \
	$(call side_lane,lp-checks,$(LP_CONFIG),$(SIDE_LOGS)/4.0.log,signoff-scripts,$(CONFIG),$(SIDE_LOGS)/1.0.log) \
	  & first=$$!; \
	$(call side_lane,$(ECO3)-$(GRADE)-checks,$(ECO3_CONFIG_$(GRADE)),$(SIDE_LOGS)/2.1.log,eco-checks,$(ECO_CONFIG),$(SIDE_LOGS)/1.1.log) \
	  & second=$$!; \
	$(call side_lane,$(ECO3)-$(LP)-checks,$(ECO3_CONFIG_$(LP)),$(SIDE_LOGS)/4.1.log,compact-checks,$(COMPACT_CONFIG),$(SIDE_LOGS)/3.0.log) \
	  & third=$$!; \
	$(call side_lane,grade-checks,$(GRADE_CONFIG),$(SIDE_LOGS)/2.0.log,eco2-checks,$(ECO2_CONFIG),$(SIDE_LOGS)/3.1.log) \
	  & fourth=$$!; \
	( $(call side_signoff,$(ECO3)-$(ONE_X)-checks,$(ECO3_CONFIG_$(ONE_X)),$(SIDE_LOGS)/1.2.log) ) & fifth=$$!; \
	for job in $$first $$second $$third $$fourth $$fifth; do wait $$job || status=1; done; \
	for release in 1.0 1.1 1.2 2.0 2.1 3.0 3.1 4.0 4.1; do \
	  echo "== $$release"; grep -h '^PASS\|^FAIL\|^SIGNOFF\|checks: \|scripts: ' $(SIDE_LOGS)/$$release.log; done; \
	exit $$status

# The released layouts must rebuild byte for byte as release 3.1 recorded
# them, with 4.0 as release 4.0 recorded them, and with 2.1 and 4.1 as
# release 4.1 recorded them. The first target is the one that the faults of
# the earlier releases name.
release-sums:
	@sha256sum --check --quiet signoff/release_3_1.sha256 \
	  && echo "PASS release sums: the 1.0, 1.1, 2.0, 3.0 and 3.1 final DEF, netlist and GDS equal the release 3.1 record" \
	  || { echo "FAIL release sums: a 1.0, 1.1, 2.0, 3.0 or 3.1 final file differs from the release 3.1 record"; exit 1; }

release-sums-4-0:
	@sha256sum --check --quiet signoff/release_4_0.sha256 \
	  && echo "PASS release sums: the 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 final DEF, netlist and GDS equal the release 4.0 record" \
	  || { echo "FAIL release sums: a 1.0, 1.1, 2.0, 3.0, 3.1 or 4.0 final file differs from the release 4.0 record"; exit 1; }

release-sums-4-1:
	@sha256sum --check --quiet signoff/release_4_1.sha256 \
	  && echo "PASS release sums: the 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0 and 4.1 final DEF, netlist and GDS equal the release 4.1 record" \
	  || { echo "FAIL release sums: a 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0 or 4.1 final file differs from the release 4.1 record"; exit 1; }

# The sign-off's power sources follow the floorplan's feed array.
signoff/$(DESIGN).power.toml: $(FLOW_DIR)/1_floorplan.odb scripts/feed_points_toml.py
	python3 scripts/feed_points_toml.py $(FLOW_DIR)/feed_points.json $@
