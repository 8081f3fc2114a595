# Timing view of a finished level for the level above, one corner a session: with several corners loaded,
# every view would get the slow corner's clock to output.

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# No driving cell on the ports, which the model would count into every arc
set ::block_views 1
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

# The model takes the tree's latency from the clock pin, with no source latency in front.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Mean clock arrival at the block's flops, beside the model. The model's max_clock_tree_path is its latest
# register, and a tree balanced on it put the top's registers 84.6 ps after the slices' (run 50).
set_propagated_clock [all_clocks]
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set channel [open $views/${design}_$corner.latency w]
puts $channel "# written by flow/lib/views.tcl: mean clock arrival at the routed block's $count flops from its clock pin, ps"
puts $channel [format "mean_flop_latency %.1f" [expr {$sum / max(1, $count)}]]
close $channel
puts "view ${design}_$corner written"
