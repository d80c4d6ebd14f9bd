# ==============================================================================
#  faults.toml                  broken inputs that release 3.1 must catch
# ==============================================================================

# ------------------------------------------------------------------------------
#  Release 3.1 bench against the release 3.0 RTL
# ------------------------------------------------------------------------------
# The 3.0 register block in the patched copy must fail the 3.1 bench, so that
# its tests are seen to tell the releases apart.
[[fault]]
name  = "release_3_0_register_block"
build = "cp build/140gbd/src/rtl/ess_register_block.sv build/eco2/src/rtl/ess_register_block.sv"
fails = "bench"

# The new status bits with the stage write strobe left ungated: a write to
# word 64 + k still lands on word k, which only a window that reads word k
# shows.
[[fault]]
name  = "eco2_stage_write_ungated"
build = "sed -i 's/ && stage_target && !address_high;/ \\&\\& stage_target;/' build/eco2/src/rtl/ess_register_block.sv"
fails = "bench"

# ------------------------------------------------------------------------------
#  Released layouts
# ------------------------------------------------------------------------------
# A 3.0 final file that no longer equals the release 3.0 record fails make
# signoff before any sign-off run, and so the ECO's start.
[[fault]]
name    = "release_3_0_def_changed"
build   = "printf '\\n' >> build/compact/flow/final.def"
command = "make release-sums"
says    = "FAIL release sums"
needs   = ["build/flow/final.def", "build/flow/final.v", "build/flow/final.gds",
           "build/eco1/flow/final.def", "build/eco1/flow/final.v", "build/eco1/flow/final.gds",
           "build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/final.gds",
           "build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/final.gds",
           "build/eco2/flow/final.def", "build/eco2/flow/final.v", "build/eco2/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Equivalence of the ECO netlist
# ------------------------------------------------------------------------------
# With the table_address[6] input of the stage write gate tied back to its
# group's tie net, no stage table write is ever made, and the ECO netlist
# must differ from the patched RTL. The proof finds it in about a minute. A
# tie on the drop's own gates shows only after a register access of several
# cycles, and the proof was still searching for it after 30 minutes.
[[fault]]
name    = "eco2_spare_input_tied_back"
build   = "sed -i '/ spare_20_nand2_1 /,/;/ s/[.]B([^)]*)/.B(spare_20_low)/' build/eco2/flow/final.v"
command = "make eco2-equiv"
says    = "differs from the RTL"
needs   = ["build/eco2/flow/final.v", "build/eco2/flow/register_pairs.txt", "build/eco2/synth/bridgton_ess.v",
           "build/eco2/synth/stages/*.v", "build/eco2/synth/inputs.sha256", "build/eco2/src/rtl/*.sv"]
release = true

# ------------------------------------------------------------------------------
#  Base layers of the GDS
# ------------------------------------------------------------------------------
# One flip-flop moved by a placement site changes the base layers, which a
# metal-only change must leave as release 3.0 laid them.
[[fault]]
name    = "eco2_gds_cell_moved"
build   = "python3 tests/faults/gds_edit.py build/eco2/flow/final.gds move-cell --cell DFFHQNx2_ASAP7_75t_R"
command = "make eco2-gds-compare"
says    = "FAIL GDS layers: base layers digest differs"
needs   = ["build/eco2/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# An unused spare's input moved off its tie net onto a port net must fail the
# spare check, which takes the ECO's list of used spares.
[[fault]]
name    = "eco2_spares_unused_input_connected"
build   = "python3 tests/faults/def_edit.py build/eco2/flow/final.def connect spare_00_nand2_1 B in_valid"
command = "make eco2-signoff-spares"
says    = "FAIL spares: tie: spare_00_nand2_1 B is on in_valid"
needs   = ["build/eco2/flow/final.def", "build/eco2/flow/scan_chains.txt", "build/eco2/flow/spares_used.txt"]
release = true

# A spare listed as used whose output is left open must fail the same check.
[[fault]]
name    = "eco2_spares_used_output_open"
build   = "printf 'spare_26_nand2_0\\n' >> build/eco2/flow/spares_used.txt"
command = "make eco2-signoff-spares"
says    = "FAIL spares: used: spare_26_nand2_0 Y drives no load"
needs   = ["build/eco2/flow/final.def", "build/eco2/flow/scan_chains.txt", "build/eco2/flow/spares_used.txt"]
release = true
