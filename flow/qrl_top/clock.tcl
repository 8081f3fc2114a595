# qrl_top clock tree from clk at the south end of the spine. Each slice's clock pin is a sink whose Liberty
# gives the slice's insertion delay, so the builder delivers clk there early by that much.

# Tree wires from M4 up to the top's last signal layer
set_routing_layers -signal M2-M7 -clock M4-M7

set sram_clocks [detach_macro_clocks $block fakeregfile_128x64 {rclk wclk}]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

attach_macro_clocks $block $sram_clocks $macro_halo
