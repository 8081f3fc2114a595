# Gate after global placement: fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/3_2_place_scan.odb

set failures {}

# Constraints: every warning while reading counts, since a pattern that matches nothing only warns.
sta::redirect_string_begin
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  foreach line [lrange [split $setup_log \n] 0 20] {
    lappend failures "check_setup: $line"
  }
}

# Macros: fixed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid whole. Cells are not on their rows before
# legalization, so the grid is checked without them.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "fail: $failure"
}
if {[llength $failures]} {
  puts "PLACE GATE FAIL: [llength $failures] items"
  exit 1
}
puts "PLACE GATE PASS"
