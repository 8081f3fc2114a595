# Stage 5.1: global route and antennas, judged by the overflow

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/lib/overflow.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
if {[file exists flow/$design/budgets.tcl]} {
  source flow/$design/budgets.tcl
}
source flow/lib/rc.tcl
set block [ord::get_db_block]

# Signals from M2: M1 holds the cells' pins and rails. The tree stays on the two layers below the top.
# East-west wires cross a column of SRAMs only on M2 and M4 in the gap between them, since the SRAMs block
# M1 to M4. M4 carries few cell connections, so it keeps nearly all of its tracks: at 0.25 the slice's
# nets overflowed through the SRAMs there.
# Nearly every cell pin is reached from M2, and with M2 at 0.2 the first detailed-route pass left 8,000
# of its 12,239 violations on M2, most of them end-of-line keep-outs between access stubs and wires
# passing over the cells. M2 therefore keeps about half of its tracks for pin access (m2_adjustment).
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05

# A level's own routing guidance, such as region adjustments over its channels
if {[file exists flow/$design/route.tcl]} {
  source flow/$design/route.tcl
}
set router_options [expr {[info exists global_router_options] ? $global_router_options : {}}]
global_route {*}$router_options -congestion_iterations 50 -congestion_report_file $build/5_1_grt_first.congestion.rpt \
  -verbose

# Repair on the global routes' wires, where the level asks for it (GRT_REPAIR). Routed wires cost hold
# and slew that placement parasitics do not show (hold -28.1 ps at FF and 874 slew misses after the
# first routed slice), and on a routed database the ECO's incremental route did not finish. On the top
# the hold repair alone ran for over an hour at 2,000 endpoints and setup repair made no headway, so the
# top leaves its repair to its ECO stage.
if {$::env(GRT_REPAIR) ne "0"} {
  estimate_parasitics -global_routing
  report_corner_slack
  set_placement_padding -global -left $cell_padding -right $cell_padding
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [lsearch -all -inline -not $dont_use *_SL]
  # Slew repair works on the placement estimate. On the global routes its reroute of a newly buffered net
  # stopped in GRT-0183 (heap underflow in 3D maze routing, a fault of this OpenROAD build), while the
  # reroutes of setup and hold repair did not.
  estimate_parasitics -placement
  repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
  estimate_parasitics -global_routing
  # Without the last swap of critical cells to SLVT: on run 102's slice that move ended in a segmentation
  # fault in the global router's update (addDirtyNet, from swapMaster), a fault of this OpenROAD build.
  repair_timing -setup -phases LEGACY -skip_crit_vt_swap -max_iterations $::env(SETUP_ITERATIONS) -verbose
  # GRT_REPAIR=setup leaves hold to the ECO stage. Hold repair on the global routes of run 53's slice ended
  # in a segmentation fault inside the global router's incremental update (addDirtyNet, reached from the
  # legalization that the update runs), a fault of this OpenROAD build.
  if {$::env(GRT_REPAIR) ne "setup"} {
    set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
    repair_timing -hold -hold_margin 8 -max_buffer_percent $hold_buffers -verbose
  }
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose

  # Every net is routed again. An incremental route after this repair ended in GRT-0232 in the slice's
  # channels, and with the tree's cells locked the legalizer could not fit the new buffers (DPL-0011).
  # Up to 100 rounds to clear overflow. The limit also sets the router's schedule: on run 98's slice, with a
  # limit of 50 this route left an overflow of 5, and with 100 none. The route does not repeat from run to
  # run, though: run 100's, from the same tree database at the same thread count, left 27 in 24 tiles at the
  # state banks' edges after all 100 rounds. A small overflow therefore goes on to detailed routing.
  file delete -force $build/5_1_grt.congestion.rpt
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/5_1_grt.congestion.rpt \
    -verbose
  check_route_overflow $build/5_1_grt.congestion.rpt 50
}

# Timing repair against the extracted wires waits for the ECO stage.

# Antennas by the technology LEF's rules. This kit's has none, and check_antennas still ran for over seven
# minutes on the slice's global routes, so both steps wait for a kit that has rules.
if {[has_antenna_rules]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $build/5_1_grt.antennas.txt
} else {
  puts "antennas: the technology LEF has no rules"
}
write_db $build/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -fields {input_pin slew cap fanout} \
  -digits 1 > $build/5_1_grt.setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/5_1_grt.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_grt.electrical.txt
report_clock_skew -digits 1
report_corner_slack
report_vt_share $block
report_design_area
stage_done global_route
