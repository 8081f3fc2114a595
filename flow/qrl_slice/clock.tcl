# qrl_slice clock tree: one tree from clk with the clock gates' branches balanced, SRAMs on the register tree

# Tree wires on the slice's top two layers
set_routing_layers -signal M2-M5 -clock M4-M5

source flow/lib/macro_clocks.tcl
set sram_clocks [detach_macro_clocks $block {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {clk rclk wclk}]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
# No root buffer at the slice's clock port (buffer_clock_port, as in the top): with one, the ECO's route
# did not converge twice (run 67 at 244 violations after 22 passes, run 72 at 168 after 16), where the slice
# of run 62 without it routed to 2.

split_leaves_at_macros $block $macro_halo
attach_macro_clocks $block $sram_clocks $macro_halo

# Pool and wheel SRAMs two tree levels early. Their 50 ps hold time left their write data short of hold
# at FF, while both their input setup and their read paths had over 200 ps to spare at SS. The state
# banks stay on their leaves, since their inputs have under 60 ps of setup slack.
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set early 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni {fakeram_256x64 fakeram7_256x32} && ![$iterm isOutputSignal]} {
      set early 0
    }
  }
  if {!$early} continue
  for {set level 0} {$level < 2} {incr level} {
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
  }
  puts "macro clocks: [$buffer getName] moved $level levels up"
}

# Scan order by the built tree. Bands of 25 ps at SS are about 15 ps at FF, where a hop keeps that much
# hold slack beyond its margin when both leaves share most of their path.
source flow/lib/scan_stitch.tcl
order_scan_by_clock_leaves $block 25
