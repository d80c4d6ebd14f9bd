# ----------------------------------------------------------------------
# model.mk  Reference model check and test case generation
# ----------------------------------------------------------------------

TCLSH        ?= tclsh
MODEL_BUILD  := build/model
MODEL_FAULTS := round-after perturb-stage perturb-threshold parity

.PHONY: model-check cases

# Each fault run builds a broken table and must be caught by the check
model-check:
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  if $(TCLSH) model/selftest.tcl -fault $$fault -widths 16 -blocks 1000 \
	       > $(MODEL_BUILD)/fault-$$fault.log 2>&1; then \
	    echo "model-check: fault $$fault was not detected"; exit 1; \
	  fi; \
	  if ! grep -q '^ *FAIL ' $(MODEL_BUILD)/fault-$$fault.log; then \
	    echo "model-check: fault $$fault stopped the run without a check failing"; exit 1; \
	  fi; \
	  echo "model-check: fault $$fault detected"; \
	done
	$(TCLSH) model/selftest.tcl

cases:
	$(TCLSH) model/gen_cases.tcl tests/cases
