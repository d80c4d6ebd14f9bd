# ==============================================================================
#  faults_1x.toml               broken inputs that release 1.2 must catch
# ==============================================================================

# ------------------------------------------------------------------------------
#  Crossing bench against the release 1.1 RTL
# ------------------------------------------------------------------------------
# The whole release 1.1 RTL in place of the patched copy: STATUS.drained reads
# 1 with pause at 0 after a core reset, and an access served before a core
# reset is served again after it.
[[fault]]
name    = "eco3_1x_release_sources"
build   = "cp build/eco1/src/rtl/*.sv build/eco3/1x/src/rtl/"
command = "make eco3-1x-signoff-crossing-rtl"
says    = "FAIL reset crossing"
needs   = ["build/eco3/1x/src/rtl/*.sv", "build/eco1/src/rtl/*.sv"]

# The pause synchronizer reset to 1 with the core again: STATUS.drained reads
# 1 for a reg_clk cycle after a core reset with pause at 0.
[[fault]]
name    = "eco3_1x_pause_sync_reset"
patch   = "tests/faults/eco3_1x_pause_sync_reset.patch"
command = "make eco3-1x-signoff-crossing-rtl"
says    = "FAIL reset crossing"
needs   = ["build/eco3/1x/src/rtl/*.sv"]

# The release 1.1 core access alone: an access served before a core reset is
# served again after it, and its response is written again while the register
# domain takes it.
[[fault]]
name    = "eco3_1x_release_core_access"
build   = "cp build/eco1/src/rtl/ess_core_access.sv build/eco3/1x/src/rtl/ess_core_access.sv"
command = "make eco3-1x-signoff-crossing-rtl"
says    = "FAIL reset crossing"
needs   = ["build/eco3/1x/src/rtl/*.sv", "build/eco1/src/rtl/ess_core_access.sv"]

# A threshold write performed as the core reset ends, with the core-side
# drained check taken out: the word is written, yet write_dropped is set.
[[fault]]
name    = "eco3_1x_threshold_write_unchecked"
build   = "sed -i 's/perform [&][&] op_table [&][&] drained/perform \\&\\& op_table/' build/eco3/1x/src/rtl/ess_core_access.sv"
command = "make eco3-1x-signoff-crossing-rtl"
says    = "FAIL reset crossing"
needs   = ["build/eco3/1x/src/rtl/*.sv"]

# ------------------------------------------------------------------------------
#  Released layouts
# ------------------------------------------------------------------------------
# A 1.1 final file that no longer equals the release 4.1 record fails make
# signoff before any sign-off run, and so the ECO's start. The check reads
# all 24 final files of the released layouts, so the copy needs every one.
[[fault]]
name    = "release_1_1_netlist_changed"
build   = "printf '\\n' >> build/eco1/flow/final.v"
command = "make release-sums-4-1"
says    = "FAIL release sums"
needs   = ["build/flow/final.def", "build/flow/final.v", "build/flow/final.gds",
           "build/eco1/flow/final.def", "build/eco1/flow/final.v", "build/eco1/flow/final.gds",
           "build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/final.gds",
           "build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/final.gds",
           "build/eco2/flow/final.def", "build/eco2/flow/final.v", "build/eco2/flow/final.gds",
           "build/lp/flow/final.def", "build/lp/flow/final.v", "build/lp/flow/final.gds",
           "build/eco3/140gbd/flow/final.def", "build/eco3/140gbd/flow/final.v", "build/eco3/140gbd/flow/final.gds",
           "build/eco3/lp/flow/final.def", "build/eco3/lp/flow/final.v", "build/eco3/lp/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Equivalence of the ECO netlist
# ------------------------------------------------------------------------------
# With the held-request term of the acknowledge's next state tied low, the
# core reset clears the acknowledge as in release 1.1, and the ECO netlist
# must differ from the patched RTL.
[[fault]]
name    = "eco3_1x_acknowledge_not_held"
build   = "sed -i \"s/[.]B(eco3_request_held)/.B(1'b0)/\" build/eco3/1x/flow/final.v"
command = "make eco3-1x-equiv"
says    = "differs from the RTL"
needs   = ["build/eco3/1x/flow/final.v", "build/eco3/1x/synth/stages/*.v", "build/eco3/1x/synth/inputs.sha256",
           "build/eco3/1x/src/rtl/*.sv"]
release = true
