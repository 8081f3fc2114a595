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
