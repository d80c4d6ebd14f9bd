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
