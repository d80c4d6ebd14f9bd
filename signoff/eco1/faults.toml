# ==============================================================================
#  faults.toml                  broken inputs that release 1.1 must catch
# ==============================================================================

# ------------------------------------------------------------------------------
#  Release 1.1 bench against the release 1.0 RTL
# ------------------------------------------------------------------------------
# The 1.0 register block in the patched copy must fail the 1.1 bench, so that
# its tests are seen to tell the releases apart.
[[fault]]
name  = "release_1_0_register_block"
build = "cp rtl/ess_register_block.sv build/eco1/src/rtl/ess_register_block.sv"
fails = "bench"

# ------------------------------------------------------------------------------
#  Equivalence of the ECO netlist
# ------------------------------------------------------------------------------
# With the new term's no-table input tied low, the ECO netlist behaves as
# release 1.0 and must differ from the patched RTL. The proof takes about
# twelve minutes to find the difference.
[[fault]]
name    = "eco_no_table_tied_low"
build   = '''sed -i "s/\.A3(eco1_no_table)/.A3(1'b0)/" build/eco1/flow/final.v'''
command = "make eco-equiv"
says    = "differs from the RTL"
needs   = ["build/eco1/flow/final.v", "build/eco1/synth/stages/*.v", "build/eco1/src/rtl/*.sv"]
