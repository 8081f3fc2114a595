# Irshad-QRL slice, tested where it stands in the top
include = ["signoff/qrl_slice.limits.toml", "signoff/qrl_slice.budgets.toml"]
design = "designs/qrl_slice.json"

[files]
synth = "build/qrl_slice/1_synth.v"
odb = "build/qrl_slice/6_final.odb"
gds = "build/qrl_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrl_slice_shift.sdc"]

# Static drop takes each SRAM at no less than the specification's estimate (*Power*): 4 mW per
# fakeram_256x64, 2.5 mW per fakeram7_256x32, 3.5 mW per fakeregfile_128x64. The kit's views count
# 1.345 pJ at each edge of each clock pin, 2.40 mW a pin at 893 MHz, and no SRAM clock is gated,
# so the figures below bring each instance to at least the estimate. A register file has two clock
# pins, 4.80 mW from its view alone, and takes no added figure (signoff accepts none of 0).
[power]
macro_mw.fakeram_256x64 = 1.6       # 2.40 + 1.6 mW
macro_mw.fakeram7_256x32 = 0.1      # 2.40 + 0.1 mW

# SRAMs, with our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
