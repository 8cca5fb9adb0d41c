# Release 3.2 over the whole workload run: the power and IR drop of the run average, as 3.0 and 3.1 give them
include = ["signoff/txeq_g125_eco.limits.toml"]
design = "g125_lp/design.json"

[files]
synth = "build/g125_lp/syn/txeq.v"
def = "build/flow/results/asap7/txeq/g125_lp/6_final.def"
gds = "build/flow/results/asap7/txeq/g125_lp/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/g125/txeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125/txeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g125/txeq_capture.sdc"]

# The workload run of the main bench at 800 ps, whole
[power]
workload = "test=workload,period_ns=0.8"

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops, stitches 16 chains from scan_in to scan_out, ANDs each chain end with test_mode and buffers scan_en. The RTL has none of these. With scan_en at 0 every scan flop takes its functional input."
