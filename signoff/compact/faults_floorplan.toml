# ==============================================================================
#  faults_floorplan.toml        broken compact floorplans that must fail
# ==============================================================================

# Each edit breaks one floorplan rule of the compact derivative, on its routed
# layout or, for the utilization ceiling, on its floorplan. The check reads
# the 1.x floorplan for the pin sides and order, so every fault needs it.
# Faults on the routed layout run only at a release.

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

# Threshold macro 1 moves 5.94 um north to the core's top edge and covers
# the west end of the top channel, whose east end the keep-out closes.
[[fault]]
name    = "compact_floorplan_channel_closed"
build   = "python3 tests/faults/def_edit.py build/compact/flow/final.def move 'gen_threshold[1].u_table.u_sram' 0 5940"
command = "make compact-signoff-floorplan"
says    = "FAIL stage channel ends open"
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

# ------------------------------------------------------------------------------
#  Utilization at the floorplan
# ------------------------------------------------------------------------------
# The ceiling is judged on the floorplan stage only. 500 flip-flops more in
# the netlist (146 um2) fill 65.87% of the core, over 65% plus the 0.5% fit
# margin.
[[fault]]
name    = "compact_floorplan_overfull"
build   = "python3 tests/faults/def_edit.py build/compact/flow/1_floorplan.def add DFFHQNx1_ASAP7_75t_R 500"
command = "make compact-signoff-floorplan SIGNOFF_STAGE=1_floorplan"
says    = "FAIL utilization"
needs   = ["build/compact/flow/1_floorplan.def", "build/flow/1_floorplan.def"]
