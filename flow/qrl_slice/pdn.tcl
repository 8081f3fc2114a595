# qrl_slice power grid: M1/M2 rails, M5 straps over cells and SRAMs, supply pins on M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# A strap pair just beyond the halo on each state bank's pin side. The regular strap there falls inside
# the halo, so the rows beside the pins, where the SRAM clock buffers stand, were fed over 5.3 um of rail
# from their far end (0.82% static drop on VDD, against 0.51% with these two pairs).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_pair [expr {2 * 0.12 + 0.072}]
set pin_side_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend pin_side_straps [expr {double([$box xMax]) / $dbu + $macro_halo + 0.05}]
  } else {
    lappend pin_side_straps [expr {double([$box xMin]) / $dbu - $macro_halo - 0.05 - $strap_pair}]
  }
}
foreach x [lsort -unique -real $pin_side_straps] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset [expr {$x - $core_left}] \
    -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
