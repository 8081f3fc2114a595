# Markers left by the last routed stage: the nets that a marker names lose their wires and are routed again,
# with every other wire kept. ECO_FROM names the routed stage and ECO_STAGE the one written.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
source flow/lib/util.tcl
source flow/lib/route_edges.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)
source flow/lib/libraries.tcl
read_db $build/$from.odb
set block [ord::get_db_block]

# Nets named by the markers of the routed stage, as its database holds them: each detailed route files its
# final markers in the block under DRC, and a stage that routes nothing keeps its input's, where it writes no
# report of its own. A database without them stops the stage.
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "markers: $from.odb holds no markers of a detailed route"
}
$category writeTR $build/$stage.input.drc.rpt
set report [open $build/$stage.input.drc.rpt]
set text [read $report]
close $report
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  regsub -all {\\} $name {} name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "markers: no net $name in $from"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set nets $name $net
  }
}
puts "markers: [regexp -all {violation type} $text] markers in $from, [dict size $nets] signal nets to route again"

if {[dict size $nets]} {
  set edge_nets [pin_edge_nets $block]
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  foreach net $edge_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "markers: [llength $edge_nets] kept nets that end on a pin at a gcell edge are routed again too"
  set top_layer [lindex $routing_layers 1]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  detailed_route -output_drc $build/$stage.drc.rpt -output_maze $build/$stage.maze.log \
    -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1
} else {
  file copy -force $build/$stage.input.drc.rpt $build/$stage.drc.rpt
}
write_db $build/$stage.odb
stage_done markers
