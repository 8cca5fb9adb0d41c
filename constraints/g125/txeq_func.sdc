# txeq release 3.0, functional mode

# Period of dsp_clk and dac_clk, from which every fast-clock bound below is derived
set fast_period 800.0

# Clocks
create_clock -name dsp_clk -period $fast_period [get_ports dsp_clk]
create_clock -name dac_clk -period $fast_period [get_ports dac_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode low: the scan mux of pclk and the reset bypasses then take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, since it only moves in the test modes.
set_case_analysis 0 [get_ports scan_en]

# Clock-mux selects
# The controllers keep their registered selects at 0 outside test mode, so dsp_clk and dac_clk reach the
# root gates. The value is held at the mux select pins rather than on the select flops, because synthesis
# loses a case value set on a flop output.
set_case_analysis 0 [get_pins u_clkctl.u_d*_mux.u_mux/B2]
# The inverted select enables the functional clock leg of the same muxes.
set_case_analysis 1 [get_pins u_clkctl.u_d*_mux.u_mux/A2]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# Sample input
set samples [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 355 $samples
set_input_delay {*}$dsp_outside -min 0 $samples

# DAC output
set dac_outputs [get_ports {dac_i[*] dac_q[*] dac_valid}]
set dac_outside [at_mean_arrival dac_clk]
set_output_delay {*}$dac_outside -max 400 $dac_outputs
set_output_delay {*}$dac_outside -min 0 $dac_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data
# Bound the scan ports as asynchronous, because they carry no functional data and no clock owns them here.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Drop their hold checks for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The scan outputs need no bound here: each is the chain end ANDed with
# test_mode, which holds them at 0 in this mode.

# Resets
# The reset ports are asynchronous and are synchronized inside, so they are bounded to one fast period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]
# Their release has no hold relation to any clock.
set_false_path -hold -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]

# Crossings
# dsp_clk leaves through two-flop synchronizers and held words, so one fast period bounds it.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks {dac_clk pclk}]
# The receiving side samples asynchronously, so hold is not checked.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks {dac_clk pclk}]
# dac_clk reaches dsp_clk only through the FIFO pointer and reset synchronizers.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks {dsp_clk pclk}]
# No hold relation on these crossings.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks {dsp_clk pclk}]
# pclk reaches dsp_clk through the request synchronizer and the words it holds steady.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {dsp_clk dac_clk}]
# No hold relation on these crossings.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {dsp_clk dac_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because their Liberty is a typical view only.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
