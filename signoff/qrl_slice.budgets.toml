# Slice port budgets, from the registered boundary: every slice port meets a
# flip-flop inside the slice, and every top net into a slice starts at a top
# flip-flop, so each side gets about half of the cycle's wire and buffer time.

[[timing.port]]
name = ["arr_*", "rel_*", "time_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Reset and scan: half the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
