# txeq release 3.0, scan capture mode

# Period of dsp_clk and dac_clk, from which every fast-clock bound below is derived
set fast_period 800.0
# Tester budget of the scan ports
set scan_budget 5000.0

# Clocks
# The dsp and dac flops capture on two pulses of their own clocks, while the pclk flops stay on scan_clk.
create_clock -name dsp_clk -period $fast_period [get_ports dsp_clk]
create_clock -name dac_clk -period $fast_period [get_ports dac_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode high: the pclk mux takes scan_clk and the reset ports drive the flops directly.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, since the flops take their functional inputs during capture.
set_case_analysis 0 [get_ports scan_en]

# Clock-mux selects
# The controllers hold their registered selects at 0 once scan_en has fallen, so the functional clocks
# reach the root gates. The value is held at the mux select pins rather than on the select flops, because
# synthesis loses a case value set on a flop output.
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
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max $scan_budget $apb_inputs
set_input_delay {*}$scan_outside -min 0 $apb_inputs
set_output_delay {*}$scan_outside -max $scan_budget $apb_outputs
set_output_delay {*}$scan_outside -min 0 $apb_outputs

# Idle APB clock
# pclk is no clock in capture, because its mux takes scan_clk, so it gets the scan ports' budget.
set_input_delay {*}$scan_outside -max $scan_budget [get_ports pclk]
set_input_delay {*}$scan_outside -min 0 [get_ports pclk]

# Scan data
# Bound the scan ports as asynchronous, because scan_en is low and the chains end on flops of three clocks.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Drop their hold checks for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound the scan outputs likewise, since the chains end on functional flops.
set_max_delay $fast_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Drop the hold checks of the scan outputs too.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# The reset ports are asynchronous and drive the flops directly in test mode, so they are bounded
# to one fast period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]
# Their release has no hold relation to any clock.
set_false_path -hold -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]

# Crossings
# dsp_clk leaves through two-flop synchronizers and held words, so one fast period bounds it.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks {dac_clk scan_clk}]
# The receiving side samples asynchronously, so hold is not checked.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks {dac_clk scan_clk}]
# dac_clk reaches dsp_clk only through the FIFO pointer and reset synchronizers.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks {dsp_clk scan_clk}]
# No hold relation on these crossings.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks {dsp_clk scan_clk}]
# scan_clk clocks the pclk flops here, which reach dsp_clk through the request synchronizer.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {dsp_clk dac_clk}]
# No hold relation on these crossings.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {dsp_clk dac_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because their Liberty is a typical view only.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
