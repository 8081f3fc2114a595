# Known-bad constraint for the flat timing check: the DMA engine takes 1,000 ps after the ideal clock edge on
# one output bit, which leaves less than the clock tree's latency. The check must fail on desc_out_data[0].
set_output_delay -clock clk -max 1000 [get_ports {desc_out_data[0]}]
