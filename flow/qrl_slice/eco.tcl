# qrl_slice ECO stage on the routed database: repair against the extracted wires, then every signal net
# routed again from the updated guides. The finish stage takes its result (make eco-slice).

set design qrl_slice
source flow/lib/eco_open.tcl
source flow/lib/overflow.tcl
report_corner_slack

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The nets that repair makes have no extracted wires, and without an estimate they were timed with none,
# which chose BUFx2 repeaters for 76 um wires (676 ps once routed, run 48). Placement estimates serve them,
# and the extracted values are read again over every other net. Global-route estimates would serve better,
# but repair stops in RSZ-0074 on them here (a rebuffered net's tree from the global routes misses a pin).
estimate_parasitics -placement
foreach scene $corners {
  read_spef -corner $scene $build/5_eco_routed.spef
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not $dont_use *_SL]
# The new wires differ from the extracted ones, so repair keeps margins. On run 46 a repair without them
# left 83 slew pins (worst 811 ps) and setup at -121.9 ps after the route.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 40 -phases LEGACY -max_iterations $::env(SETUP_ITERATIONS) -verbose
# Every hold buffer adds to a route that is already tight at the state banks' edges, so the margin is
# small and the last-fix stage repairs what the route takes back. With 18 ps, run 67's repair put in 2,481 buffers
# against 494 at 12 ps, and its route did not converge (244 violations after 22 passes). At 12 ps run
# 100's 471 left 17 markers after 43 passes, the last ones 20 minutes each; run 48 ended at -2.8 ps with 6.
repair_timing -hold -hold_margin 6 -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalized, so that only
# those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is made again, from a new global route of the whole slice as in the global route stage.
# With the unchanged nets' wires kept, the router's first pass on the frozen slice reported 592,359
# violations after a repair that changed 168 nets, against 10,847 for the whole slice routed from its
# guides. The incremental global route of the changed nets, which this stage ran before, took 35 minutes
# on run 99's 1,133 changed nets and stopped in GRT-0183 (heap underflow in 3D maze routing, a fault of this
# OpenROAD build).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# After the repair's new cells, run 100's route left 87 here against 27 before the repair, at the north
# banks' edges and on a few nets that the router sent over a bank. Detailed routing judges both.
file delete -force $build/5_eco.congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/5_eco.congestion.rpt -verbose
check_route_overflow $build/5_eco.congestion.rpt 100

# Detailed route
detailed_route -output_drc $build/5_eco.drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_eco.odb

report_vt_share $block
report_design_area
stage_done eco
