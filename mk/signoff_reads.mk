# ==============================================================================
#  signoff_reads.mk             macro read check on the testbench
# ==============================================================================

# The sign-off bench must not reach inside the design, so the rule that a
# macro is read only for a valid window is checked here: the same bench and
# runs, with a monitor bound to every macro model.
READS_DIR     = $(SIGNOFF_OUT)/reads
READS_MONITOR := $(SIGNOFF_BIN)/read_monitor.sv

SIGNOFF_CHECKS += signoff-reads

.PHONY: signoff-reads

signoff-reads:
	@mkdir -p $(READS_DIR)
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(READS_DIR) BENCH_EXTRA=$(READS_MONITOR) \
	      BENCH_PLUSARGS=+read_monitor > $(READS_DIR)/bench.log 2>&1; then \
	  echo "PASS macro reads: $$(grep -c ' pass ' $(READS_DIR)/bench.log) runs, every macro read only for a valid window"; \
	else \
	  grep -h 'FAIL\|%Error' $(READS_DIR)/bench.log | head -5; \
	  echo "FAIL macro reads: see $(READS_DIR)/bench.log"; exit 1; \
	fi
