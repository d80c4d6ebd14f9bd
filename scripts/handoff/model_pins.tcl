# ==============================================================================
#  model_pins.tcl               pins and arcs of one timing model
# ==============================================================================

set lib    $::env(MODEL_LIB)
set design $::env(MODEL_CELL)

read_liberty $lib
set libraries [lmap library [get_libs -quiet *] { get_name $library }]
if {[llength $libraries] != 1} {
    puts "FAIL model: [file tail $lib] gives libraries {$libraries}"
    exit 1
}
set cells [get_lib_cells -quiet [lindex $libraries 0]/$design]
if {![llength $cells]} {
    puts "FAIL model: [file tail $lib] has no cell $design"
    exit 1
}

set pins [lsort [lmap pin [get_lib_pins [lindex $libraries 0]/$design/*] {
    if {[$pin is_bus]} continue
    get_name $pin
}]]
puts "arcs: [llength [[lindex $cells 0] timing_arc_sets]]"
puts "pins: $pins"
