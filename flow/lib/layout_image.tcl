# Layout picture for a run record: ODB=X.odb PNG=Y.png openroad -gui -no_init flow/lib/layout_image.tcl
# Needs QT_QPA_PLATFORM=offscreen without a display. The area must be given, since a window that was never
# shown has no size to take it from.
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Instances, macros and pins only; wires and straps would hide the placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Units in the highlight colours, in order: green, yellow, cyan, magenta, red, dark green, purple. A unit
# may name several patterns, joined by |.
set group 0
foreach unit [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : ""}] {
  foreach pattern [split $unit |] {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}] $::env(PNG)
exit
