# Stage 5.2: detailed route on the global route's guides

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/5_1_grt.odb
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $build/5_route.drc.rpt -output_maze $build/5_route.maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
if {[has_antenna_rules]} {
  check_antennas -report_file $build/5_route.antennas.txt
}
write_db $build/5_route.odb

report_design_area
stage_done detailed_route
