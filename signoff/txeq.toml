include = "signoff/txeq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/txeq/base/1_synth.v"
def = "build/flow/results/asap7/txeq/base/6_final.def"
gds = "build/flow/results/asap7/txeq/base/6_final.gds"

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
sdc = ["constraints/txeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txeq_capture.sdc"]
