# ==============================================================================
#  11_fill.tcl                  filler cells and supply connections
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_corners 10_detail_route placement

# Decap cells draw M1 that can break spacing to the routed wires, so only plain
# fillers are placed. The taps stay where the floorplan put them.
filler_placement $filler_cells
check_placement -verbose

save_stage 11_fill
report_supply_pins 11_fill

update_parasitics 11_fill extracted
read_modes
report_corners 11_fill
