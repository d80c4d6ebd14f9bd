# ==============================================================================
#  faults_layout.toml           broken layouts that release 4.0 must catch
# ==============================================================================

# ------------------------------------------------------------------------------
#  Released layouts
# ------------------------------------------------------------------------------
# A 3.1 final file that no longer equals the release 3.1 record fails make
# signoff before any sign-off run. The check reads all fifteen final files of
# the released layouts, so the copy needs every one.
[[fault]]
name    = "release_3_1_netlist_changed"
build   = "printf '\\n' >> build/eco2/flow/final.v"
command = "make release-sums"
says    = "FAIL release sums"
needs   = ["build/flow/final.def", "build/flow/final.v", "build/flow/final.gds",
           "build/eco1/flow/final.def", "build/eco1/flow/final.v", "build/eco1/flow/final.gds",
           "build/140gbd/flow/final.def", "build/140gbd/flow/final.v", "build/140gbd/flow/final.gds",
           "build/compact/flow/final.def", "build/compact/flow/final.v", "build/compact/flow/final.gds",
           "build/eco2/flow/final.def", "build/eco2/flow/final.v", "build/eco2/flow/final.gds"]
release = true

# ------------------------------------------------------------------------------
#  Abstract against release 3.1
# ------------------------------------------------------------------------------
# One port of cfg_ack moved by 48 nm must show as a pin shape that no longer
# fits the slot of release 3.1.
[[fault]]
name    = "lp_abstract_pin_shifted"
build   = "python3 tests/faults/def_edit.py build/lp/flow/final.def shift cfg_ack 48 0"
command = "make lp-abstract-compare"
says    = "FAIL abstract pin shapes: 1 difference, first cfg_ack"
needs   = ["build/eco2/flow/final.def", "build/lp/flow/final.def"]
release = true

# ------------------------------------------------------------------------------
#  Power by unit
# ------------------------------------------------------------------------------
# The packer's instances taken out of the power check's table leave netlist
# cells without power, which the sum by unit must refuse.
[[fault]]
name    = "lp_power_units_packer_dropped"
build   = "sed -i '/^u_packer\\./d' build/lp/power_run/power/instances.tsv"
command = "make lp-power-units"
says    = "FAIL power units"
needs   = ["build/lp/power_run/power/instances.tsv", "build/lp/power_run/report.json",
           "build/lp/flow/final.v"]
release = true
