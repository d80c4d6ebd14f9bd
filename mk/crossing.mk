# ==============================================================================
#  crossing.mk                  resets against the register crossings
# ==============================================================================

CROSSING_SEED        ?= 1
CROSSING_TESTS       := drained_after_core_reset access_core_reset table_write_after_core_reset \
                        register_reset_in_access both_resets_in_access
CROSSING_REG_PERIODS ?= 3.96 4.0 4.04
CROSSING_PLUSARGS    ?=
CROSSING_OUT          = $(SIGNOFF_OUT)/crossing

.PHONY: signoff-crossing-rtl

signoff-crossing-rtl: signoff-cell-models
	@for file in $(SIGNOFF_RTL); do test -f $$file || { echo "FAIL reset crossing: no $$file"; exit 1; }; done
	@$(call write_file_list,$(CROSSING_OUT)/rtl.f,$(SIGNOFF_RTL) $(SIGNOFF_MODELS) $(SIGNOFF_BIN)/crossing_reset_tb.sv)
	@failed=0; \
	for test in $(CROSSING_TESTS); do for period in $(CROSSING_REG_PERIODS); do \
	  log=$(CROSSING_OUT)/rtl.$$test.reg$$period.log; start=$$(date +%s); \
	  $(call sim_rtl,$(CROSSING_OUT)/rtl.f,crossing_reset_tb,$(CROSSING_SEED),+test=$$test +core_period_ns=$(BENCH_PERIOD) +reg_period_ns=$$period $(CROSSING_PLUSARGS),$$log); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h '^FAIL' $$log | grep -v ' missed' | head -3; \
	  grep -h 'FAIL.* missed' $$log | sed 's/^ERROR: [^ ]* //'; \
	  if [ $$status -eq 0 ] && grep -q '^PASS reset crossing:' $$log; then \
	    echo "$$(grep '^PASS reset crossing:' $$log), rtl, $$seconds s"; \
	  else echo "FAIL reset crossing: rtl, $$test, reg_clk $$period ns, exit $$status after $$seconds s, see $$log"; failed=1; fi; \
	done; done; exit $$failed
