# Known-bad slice for the floorplan check: a pool macro turned to face the core edge, a cell pushed
# into a halo, a port moved off the spine edge, one scan link cut and one clock gate taken off scan_en.
# The check must fail on each.

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set box [$inst getBBox]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}

set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
$bpin setPlacementStatus PLACED
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] 0 20000 200 20024

foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect [odb::dbNet_create $block bad_test_enable]
    break
  }
}
