# ==============================================================================
#  abstract_compare.mk          speed grade abstract against release 1.1
# ==============================================================================

# The speed grade must fit the slot of release 1.1, so its abstract must keep
# the outline and pins of the 1.1 abstract. Obstructions are not compared.
# Each abstract is cut from a built final DEF by handoff-abstract in the sub-make
# of its layout. That target has no prerequisites, so no layout is rebuilt and
# a fault planted in a built DEF stays in place.
COMPARE_REFERENCE_DIR = $(ECO_DIR)/abstract
COMPARE_LAYOUT_DIR    = $(GRADE_DIR)/abstract

.PHONY: grade-abstract-compare

grade-abstract-compare:
	+$(ECO_MAKE) handoff-abstract ABSTRACT_DIR=$(COMPARE_REFERENCE_DIR)
	+$(GRADE_MAKE) handoff-abstract ABSTRACT_DIR=$(COMPARE_LAYOUT_DIR)
	python3 scripts/handoff/compare_abstract.py --reference $(COMPARE_REFERENCE_DIR)/$(DESIGN).lef \
	    --layout $(COMPARE_LAYOUT_DIR)/$(DESIGN).lef
