# ==============================================================================
#  faults_floorplan.toml        broken compact floorplans that must fail
# ==============================================================================

# Each edit breaks one floorplan rule of the compact derivative on its routed
# layout. The check reads the 1.x floorplan for the pin sides and order, so
# every fault needs it. Faults on the routed layout run only at a release.

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------
# The west edge of the placement blockage and of the M1-M5 obstructions moves
# two placement steps east, which leaves the keep-out at 9.875% of the
# outline.
[[fault]]
name    = "compact_floorplan_keepout_short"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def keepout 864"
command = "make compact-signoff-floorplan"
says    = "FAIL keep-out in NE corner"
needs   = ["build/compact/flow/final.def", "build/flow/1_floorplan.def"]
release = true

# ------------------------------------------------------------------------------
#  Stage macros
# ------------------------------------------------------------------------------
# One macro of the middle row moves 2.16 um north, on the row-pair grid, so
# the channel above that row narrows to 8.64 um.
[[fault]]
name    = "compact_floorplan_channel_narrow"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def move 'gen_stage[1].u_table.u_sram' 0 2160"
command = "make compact-signoff-floorplan"
says    = "FAIL stage channels"
needs   = ["build/compact/flow/final.def", "build/flow/1_floorplan.def"]
release = true

[[fault]]
name    = "compact_floorplan_turned_macro"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def place 'gen_stage[5].u_table.u_sram' --orient N"
command = "make compact-signoff-floorplan"
says    = "FAIL stage macros read north"
needs   = ["build/compact/flow/final.def", "build/flow/1_floorplan.def"]
release = true

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
# The two lowest pins of the west edge change places, so both keep their side
# but not their order.
[[fault]]
name    = "compact_floorplan_pins_swapped"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def swap in_ready in_valid"
command = "make compact-signoff-floorplan"
says    = "FAIL pin order along edges"
needs   = ["build/compact/flow/final.def", "build/flow/1_floorplan.def"]
release = true

# The label pin nearest the keep-out moved 16 um north, into the keep-out's
# span of the east edge
[[fault]]
name    = "compact_floorplan_east_pin_high"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def shift 'out_data[31]' 0 16000"
command = "make compact-signoff-floorplan"
says    = "FAIL east pins below keep-out"
needs   = ["build/compact/flow/final.def", "build/flow/1_floorplan.def"]
release = true
