# Stage 3.1: global placement, then the scan chains by location

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/${design}_func.sdc
source flow/lib/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

set placement_options [expr {[info exists place_timing_driven] && $place_timing_driven ? {-timing_driven} : {}}]
# Routability-driven placement, where the level asks for it (place_routability holds the placer's own options
# for it, or is empty for its defaults): the placer inflates the cells in tiles that its congestion estimate
# finds over capacity. The estimate then sees the global route's layers and adjustments.
if {[info exists place_routability]} {
  set top_layer [lindex $routing_layers 1]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2 $m2_adjustment
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$top_layer 0.05
  lappend placement_options -routability_driven {*}$place_routability
}
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$placement_options
write_db $build/3_1_place_gp.odb

source flow/lib/scan_stitch.tcl
write_db $build/3_2_place_scan.odb

# Utilization before repair: cells, taps and macros over the core
report_design_area
stage_done global_place
