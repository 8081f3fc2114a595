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
puts "view ${design}_$corner written"
