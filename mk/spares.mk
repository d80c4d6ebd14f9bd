# ==============================================================================
#  spares.mk                    spare groups on the judged layout
# ==============================================================================

SPARE_REACH := 15.0

# The macro halo is read from the layout's settings, in the flow's order.
SPARE_SETTINGS = flow/settings.tcl $(FLOW_SETTINGS)

# A metal change that uses spares lists them, one instance a line.
SPARES_USED ?=

.PHONY: signoff-spares

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------
signoff-spares:
	@mkdir -p $(SIGNOFF_OUT)/spares
	@log=$(SIGNOFF_OUT)/spares/$(notdir $(SIGNOFF_DEF)).txt; \
	  $(SIGNOFF_PYTHON) $(SIGNOFF_BIN)/spare_cells.py $(SIGNOFF_DEF) --lef $(SIGNOFF_LEFS) --chains $(SIGNOFF_CHAINS) \
	    --reach $(SPARE_REACH) --settings $(SPARE_SETTINGS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^PASS spares:'; then tail -1 $$log; \
	  else grep '^FAIL' $$log || echo "FAIL spares: exit $$status without a verdict, see $$log"; exit 1; fi
