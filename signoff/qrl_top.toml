# Irshad-QRL top level with four hardened slices
include = "signoff/qrl_top.limits.toml"
design = "designs/qrl_top.json"

[files]
synth = "build/qrl_top/1_synth.v"
odb = "build/qrl_top/6_final.odb"
gds = "build/qrl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrl_top_shift.sdc"]

# Static drop takes each SRAM at no less than the specification's estimate (*Power*), 3.5 mW per
# fakeregfile_128x64. The kit's view counts 1.345 pJ at each edge of each of its two clock pins,
# 4.80 mW at 893 MHz, and no SRAM clock is gated, so its view alone is over the estimate and no figure
# is added (signoff accepts none of 0). Each slice counts with the power of its own run.

# Hardened slice
[[macro]]
name = "qrl_slice"
lef = "views/qrl_slice.lef"
gds = "build/qrl_slice/6_final.gds"
lib = { SS = "views/qrl_slice_SS.lib", TT = "views/qrl_slice_TT.lib", FF = "views/qrl_slice_FF.lib" }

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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement, and the stitch joins each slice's scan_in pins, which the RTL ties low, to the end of a top chain"
