# qrl_top clock tree from clk at the south end of the spine: one tree over the top's flops and clock
# gates, SRAMs on the register tree, and each slice on a buffer of its own that delivers clk early by the
# slice's insertion delay

# Tree wires from M4 up to the top's last signal layer
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/lib/macro_clocks.tcl
set sram_clocks [detach_macro_clocks $block fakeregfile_128x64 {rclk wclk}]
set slice_clocks [detach_macro_clocks $block qrl_slice clk]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

attach_macro_clocks $block $sram_clocks $macro_halo
attach_block_clocks $block $slice_clocks BUFx16f_ASAP7_75t_L [string map {CORNER SS} $::env(BLOCK_LIBS)]

# The tree's wire buffers can land in a full strip, beyond the default reach of the stage's legalization
# that follows (DPL-0036 on wire3851), so the tree is legalized here with the placement stage's reach.
detailed_placement -max_displacement {2000 400}

# The builder spreads the top's flops over 129 ps at SS: its 134 ungated flops lie all over the die on long
# leaf wires, and the gated branches come earlier. Hold repair then needs more than the default budget of
# buffers (5,291 were not enough).
set hold_buffer_percent 50
