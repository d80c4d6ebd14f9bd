# ==============================================================================
#  faults.toml                  broken inputs that release 4.0 must catch
# ==============================================================================

# Each fault edits the sign-off command's copy of the patched sources in
# build/lp/src, with relative paths only, and must fail the release 3.1 bench.

# ------------------------------------------------------------------------------
#  Clock gate of the error counters
# ------------------------------------------------------------------------------
# The counters are reset through their data inputs, so a gate that the core
# reset does not open keeps their counts over a reset. The parity run reads
# ERROR_COUNT0 across a core reset, and both_resets and address_drop read
# counts that should have been cleared.
[[fault]]
name  = "lp_counter_gate_without_reset"
build = "sed -i 's/assign counter_enable = rst || /assign counter_enable = /' build/lp/src/rtl/ess_core_access.sv"
fails = "bench"

# A clear with no increment in the same cycle leaves the counter as it is.
# The parity run clears ERROR_COUNT16 while drained, and the registers run
# clears each counter in turn.
[[fault]]
name  = "lp_counter_gate_without_clear"
build = "sed -i 's/ || (|clear) || / || /' build/lp/src/rtl/ess_core_access.sv"
fails = "bench"

# ------------------------------------------------------------------------------
#  Clock gates of the packer's word positions
# ------------------------------------------------------------------------------
# Word position 5 never written: bits 160 to 191 of the ring keep their
# first value, and every run's labels differ from the model's.
[[fault]]
name  = "lp_packer_gate_5_closed"
build = "sed -i 's/assign write = accept/assign write = (p != 5) \\&\\& accept/' build/lp/src/rtl/ess_packer.sv"
fails = "bench"

# Word position 5 opened by position 6's compare: it takes the next word
# instead of its own.
[[fault]]
name  = "lp_packer_gate_5_next_compare"
build = "sed -i 's/\\(position == POSITION_BITS.(\\)p);/\\1p == 5 ? 6 : p);/' build/lp/src/rtl/ess_packer.sv"
fails = "bench"
