# ==============================================================================
#  spares.mk                    spare groups on the judged layout
# ==============================================================================

SPARE_REACH := 15.0
SPARE_HALO  := 1.08

.PHONY: signoff-spares

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------
signoff-spares:
	@mkdir -p $(SIGNOFF_OUT)/spares
	@log=$(SIGNOFF_OUT)/spares/$(notdir $(SIGNOFF_DEF)).txt; \
	  $(SIGNOFF_PYTHON) $(SIGNOFF_BIN)/spare_cells.py $(SIGNOFF_DEF) --lef $(SIGNOFF_LEFS) --chains $(SIGNOFF_CHAINS) \
	    --reach $(SPARE_REACH) --halo $(SPARE_HALO) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^PASS spares:'; then tail -1 $$log; \
	  else grep '^FAIL' $$log || echo "FAIL spares: exit $$status without a verdict, see $$log"; exit 1; fi
