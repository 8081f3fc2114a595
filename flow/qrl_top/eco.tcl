# qrl_top ECO stage on the routed database: repair against the extracted wires, then every signal net
# routed again from the updated guides. The finish stage takes its result (make eco-top).

set design qrl_top
source flow/lib/eco_open.tcl
source flow/$design/budgets.tcl
report_corner_slack

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# New nets are timed on placement estimates, as in the slice's ECO, with the extracted wires read again
# over every other net.
estimate_parasitics -placement
foreach scene $corners {
  read_spef -corner $scene $build/5_eco_routed.spef
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not $dont_use *_SL]
# The new wires differ from the extracted ones, so repair keeps the slice's margins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -phases LEGACY -max_iterations $::env(SETUP_ITERATIONS) -verbose

# With 12 ps, run 66 ended at -12.6 ps on the intake's register-file write data, behind a hold buffer whose
# new net this session times on the placement estimate.
repair_hold_with_pieces $block $masters 18

# Cells that the repair left alone are locked while the new and resized ones are legalized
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

# Every signal wire is made again, from a new global route of the whole top on CUGR, as in the global route
# stage. The incremental route of the changed nets runs on FastRoute, which sees M6 over the slices as nearly
# full, and in run 57 it sent the passing bus's west pieces, which hold repair had changed, round the slices
# (median 283 um against a straight 180 um, worst 699 um and 120 fF, setup -340.9 ps at SS after the route).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $build/5_eco_placed.odb

# The routed database keeps the detailed router's pin access points, which the new cells lack. Without new
# ones CUGR stopped on nets to those cells that it had left without guides (GRT-0076 in run 59), so the
# access points are made again before it routes. Both routes run in a session of their own, with the
# libraries and constraints read, since CUGR without timing gives no net priority and the tenant stage's
# paths came out at -130.2 ps (run 59).
exec openroad -no_init -threads $::env(THREADS) -exit /dev/stdin >@ stdout 2>@ stderr << "
  source flow/lib/util.tcl
  source flow/$design/setup.tcl
  suppress_message STA 1212
  source flow/lib/libraries.tcl
  read_db $build/5_eco_placed.odb
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc
  source flow/lib/rc.tcl
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  pin_access
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$top_layer 0.05
  global_route $global_router_options -congestion_iterations 50 \\
    -congestion_report_file $build/5_eco.congestion.rpt -verbose
  detailed_route -output_drc $build/5_eco.drc.rpt -droute_end_iter 64 -verbose 1
  write_db $build/5_eco.odb
"

report_vt_share $block
report_design_area
stage_done eco
