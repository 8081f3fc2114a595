# Opening shared by the levels' ECO stages: the routed database with its libraries and constraints, the
# global route's layers, the extracted parasitics, and the constraints read again over them. The caller
# sets design.

set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/lib/extract.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source flow/lib/rc.tcl
set_placement_padding -global -left $cell_padding -right $cell_padding
set block [ord::get_db_block]

# The global route's layers and adjustments, which the routed database does not keep
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05

# Parasitics of the routed wires
extract_routed $platform
write_spef $build/5_eco_routed.spef
foreach scene $corners {
  read_spef -corner $scene $build/5_eco_routed.spef
}

# The port budgets' reference pin is the register nearest the mean arrival, chosen when the SDC is read,
# so it is read again over the extracted wires. Chosen without them, it was a register 19.6 ps later at
# FF, and hold repair left the top's ports 19.6 ps short of what sign-off measures (run 54).
read_sdc constraints/${design}_func.sdc
