# txeq, release 3.2 (power recovery at 1.25 GHz): the specification's limits
# The limits of release 3.0 with power judged at full load: both fast clocks at
# 1.25 GHz in every mode, the macro powers scaled to that rate, the die bound of
# the speed grade, and a power bar in the streaming window of the workload run.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 placed cells, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is judged with these macro powers: those of release 1.x
# at 1.125 GHz, scaled by 1.25 / 1.125 for a read and a write every 800 ps
[power.macro_mw]
fakeregfile_64x64 = 2.222
fakeregfile_32x46 = 1.333
fakeram7_64x28 = 0.889

# Crossings and asynchronous inputs: one fast-clock period from the launch.
# The longest bound is scan_en into the clock controllers' synchronizers, which
# counts the scan ports' 5 ns input budget before that period.
[timing]
max_delay_ns = 5.8

# Clocks by mode
[[timing.clock]]
name = ["dsp_clk", "dac_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface and mode, in nanoseconds as at 1.125 GHz: the
# modulator's launch and the DAC PHY's capture do not scale with the period
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["dac_i", "dac_q", "dac_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Latency, sample in to DAC port, in dsp_clk cycles
[[goal]]
figure = "bench_latency_cycles"
max = 360

# Sustained throughput: one sample every cycle at the DAC port
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Die of the speed grade: at most 10% over release 2.0's 23,195 um2
[[goal]]
figure = "die_area_um2"
max = 25500

# Power and IR drop at full load: the workload run at 800 ps streams from
# 4.90 us, its pipeline is full 177 cycles later and its input ends at
# 13.50 us, so the window holds only cycles in which every unit works
[power]
from_ns = 5500
to_ns = 13500

# Power at full load in that window: at most 128.0 mW (release 3.1: 140.2 mW)
[[goal]]
figure = "power_mw"
max = 128.0
