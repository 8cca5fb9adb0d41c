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

[[coverage.exclude]]
module = "txeq_fft"
text = ["6'd1: twiddle_", "6'd3: twiddle_", "6'd5: twiddle_", "6'd7: twiddle_", "6'd9: twiddle_", "6'd11: twiddle_", "6'd13: twiddle_", "6'd15: twiddle_", "6'd17: twiddle_", "6'd19: twiddle_", "6'd21: twiddle_", "6'd23: twiddle_", "6'd25: twiddle_", "6'd27: twiddle_", "6'd29: twiddle_", "6'd31: twiddle_", "6'd33: twiddle_", "6'd35: twiddle_", "6'd37: twiddle_", "6'd39: twiddle_", "6'd41: twiddle_", "6'd43: twiddle_", "6'd45: twiddle_", "6'd47: twiddle_", "6'd49: twiddle_", "6'd51: twiddle_", "6'd53: twiddle_", "6'd55: twiddle_", "6'd57: twiddle_", "6'd59: twiddle_", "6'd61: twiddle_", "6'd63: twiddle_"]
reason = "at 64 points the stages read only the even entries of the 128-point twiddle table"


[[coverage.exclude]]
module = "txeq_ifft"
text = ["6'd1: twiddle_", "6'd3: twiddle_", "6'd5: twiddle_", "6'd7: twiddle_", "6'd9: twiddle_", "6'd11: twiddle_", "6'd13: twiddle_", "6'd15: twiddle_", "6'd17: twiddle_", "6'd19: twiddle_", "6'd21: twiddle_", "6'd23: twiddle_", "6'd25: twiddle_", "6'd27: twiddle_", "6'd29: twiddle_", "6'd31: twiddle_", "6'd33: twiddle_", "6'd35: twiddle_", "6'd37: twiddle_", "6'd39: twiddle_", "6'd41: twiddle_", "6'd43: twiddle_", "6'd45: twiddle_", "6'd47: twiddle_", "6'd49: twiddle_", "6'd51: twiddle_", "6'd53: twiddle_", "6'd55: twiddle_", "6'd57: twiddle_", "6'd59: twiddle_", "6'd61: twiddle_", "6'd63: twiddle_"]
reason = "at 64 points the stages read only the even entries of the 128-point twiddle table"
