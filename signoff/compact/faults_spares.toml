# ==============================================================================
#  faults_spares.toml           broken spare groups that must fail
# ==============================================================================

# Each edit breaks one spare rule on the routed compact layout. Faults on the
# routed layout run only at a release.

# ------------------------------------------------------------------------------
#  Count and reach
# ------------------------------------------------------------------------------
# Without the group in the channel above the middle row of stage macros,
# sites of that channel lie more than 15 um from any group.
[[fault]]
name    = "compact_spares_group_removed"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def remove 'spare_23_*'"
command = "make compact-signoff-spares"
says    = "FAIL spares: reach"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true

# ------------------------------------------------------------------------------
#  Composition and ties
# ------------------------------------------------------------------------------
[[fault]]
name    = "compact_spares_input_untied"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def disconnect spare_17_nand2_1 B"
command = "make compact-signoff-spares"
says    = "FAIL spares: tie: spare_17_nand2_1 B"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true

[[fault]]
name    = "compact_spares_stronger_nand"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def master spare_17_nand2_0 NAND2x2_ASAP7_75t_R"
command = "make compact-signoff-spares"
says    = "FAIL spares: composition: spare_17_nand2_0"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true

# ------------------------------------------------------------------------------
#  Scan enable, clock and chain
# ------------------------------------------------------------------------------
[[fault]]
name    = "compact_spares_scan_enable_tied"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def connect spare_17_flop SE spare_17_low"
command = "make compact-signoff-spares"
says    = "FAIL spares: scan enable: spare_17_flop"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true

# The register-side flop taken onto core_clk stays in the reg_clk chain.
[[fault]]
name    = "compact_spares_flop_on_core_clk"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def connect spare_20_flop CLK core_clk"
command = "make compact-signoff-spares"
says    = "FAIL spares: scan chain: spare_20_flop is clocked by core_clk"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true

# A core_clk flop taken onto reg_clk has no register flip-flop near it.
[[fault]]
name    = "compact_spares_flop_on_reg_clk"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def connect spare_00_flop CLK reg_clk"
command = "make compact-signoff-spares"
says    = "FAIL spares: reg_clk neighbourhood: spare_00"
needs   = ["build/compact/flow/final.def", "build/compact/flow/scan_chains.txt"]
release = true
