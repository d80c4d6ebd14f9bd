# ----------------------------------------------------------------------
# load_views.tcl  Reads the kit and macro views in OpenROAD
# ----------------------------------------------------------------------

set_thread_count 1

# Physical views
read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(VIEWS_MACRO_LEFS) {
  read_lef $lef
}

# Timing views
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Stack and masters
set db [ord::get_db]
set routing {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
puts "VIEWS routing layers: $routing"

set failed 0
foreach name $::env(VIEWS_MACROS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "VIEWS FAIL $name has no LEF master"
    incr failed
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cells  [get_lib_cells -quiet */$name]
  puts "VIEWS $name ${width} x ${height} um, $signals signal pins, [llength $cells] Liberty cells"
  if {[llength $cells] == 0} {
    puts "VIEWS FAIL $name has no Liberty cell"
    incr failed
  }
}

if {$failed} {
  exit 1
}
