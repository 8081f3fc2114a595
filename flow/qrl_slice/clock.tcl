# qrl_slice clock tree: one tree from clk with the clock gates' branches balanced, SRAMs on the register tree

# Tree wires on the slice's top two layers
set_routing_layers -signal M2-M5 -clock M4-M5

source flow/lib/macro_clocks.tcl
set sram_clocks [detach_macro_clocks $block {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {clk rclk wclk}]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

split_leaves_at_macros $block $macro_halo
attach_macro_clocks $block $sram_clocks $macro_halo
