# Irshad-QRL top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.2                  # the top's share of the 3% static drop; the slice has 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 893 MHz at SS with OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1198
uncertainty_ns = [0.008, 0.034]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Descriptor in, west edge, from the parser (ready included)
[[timing.port]]
name = ["desc_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Descriptor out, east edge, to the DMA engine (ready included)
[[timing.port]]
name = ["desc_out_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

# Passing bus, west to east
[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Reset and scan ports in functional mode: half the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift: half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one descriptor in and one out per cycle, from the workload's FIGURE lines
[[goal]]
figure = "bench_in_per_kcycle"
min = 1000

[[goal]]
figure = "bench_out_per_kcycle"
min = 1000

# Idle-QP latency
[[goal]]
figure = "bench_idle_latency_cycles"
max = 15

# Outline, fixed at RTL freeze: 1.6:1 around four slices of 160.16 x 108.54 um,
# a 10 um channel and 2.16 um edge gaps (231.39 x 370.22 um, 85,665 um2), with
# room for slices at their own outline goal and a 0.5% aspect tolerance
[[goal]]
figure = "die_area_um2"
max = 86200
