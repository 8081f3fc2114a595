# Irshad-QRL slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the slice's estimate of 24,000

[limits]
ir_drop_pct = 0.8                  # the slice's share of the 3% static drop; the top has 2.2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Outline, fixed at RTL freeze from the frozen netlist at 52% start utilization
# (160.16 x 108.54 um)
[[goal]]
figure = "die_area_um2"
max = 17400
