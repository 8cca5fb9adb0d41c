# txeq release 3.0, scan shift mode

# Period of dsp_clk and dac_clk, from which every fast-clock bound below is derived
set fast_period 800.0
# Tester budget of the scan ports
set scan_budget 5000.0

# Clocks
# dsp_clk and dac_clk still run the clock controllers and the reset synchronizers during shift.
create_clock -name dsp_clk -period $fast_period [get_ports dsp_clk]
create_clock -name dac_clk -period $fast_period [get_ports dac_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode high: the pclk mux takes scan_clk and the reset ports drive the flops directly.
set_case_analysis 1 [get_ports test_mode]

# Clock-mux selects
# The controllers hold their registered selects at 1 while scan_en is high, so scan_clk reaches every root
# gate. The value is held at the mux select pins rather than on the select flops, because synthesis loses
# a case value set on a flop output.
set_case_analysis 1 [get_pins u_clkctl.u_d*_mux.u_mux/B2]
# The inverted select closes the functional clock leg of the same muxes.
set_case_analysis 0 [get_pins u_clkctl.u_d*_mux.u_mux/A2]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# Data ports
# Every flop but the controllers shifts on scan_clk, so all data ports are timed against it. pclk is no
# clock here, because its mux takes scan_clk, and it gets the same budget.
set scan_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*] pclk}]
set scan_outputs [all_outputs]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# Scan enable
# scan_en gets the scan ports' budget of 0 to 5 ns after scan_clk rises, setup and hold at the SE pins
# included. The tester moves it only while scan_clk is low and at least 20 ns before the next rise, which
# is later than this budget after one edge and earlier before the next, so the budget bounds every change.
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
# scan_en also enters the two clock controllers through their synchronizers, on dsp_clk and dac_clk. It
# is asynchronous to them, so the bound is its 5 ns budget plus one fast period from scan_clk's edge.
set_max_delay [expr {$scan_budget + $fast_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {dsp_clk dac_clk}]
# The synchronizers resolve whenever scan_en moves, so no hold relation holds on that crossing.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {dsp_clk dac_clk}]

# Resets
# The reset ports are asynchronous and drive the flops directly in test mode, so they are bounded
# to one fast period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]
# Their release has no hold relation to any clock.
set_false_path -hold -from [get_ports {dsp_rst_n dac_rst_n apb_presetn}]

# Crossings
# The controllers and reset synchronizers on dsp_clk drive the gate enables and resets of scan_clk flops.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks {dac_clk scan_clk}]
# Their outputs stand still during shift, so hold is not checked.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks {dac_clk scan_clk}]
# The dac_clk controller and synchronizers do the same for their own gate and the FIFO.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks {dsp_clk scan_clk}]
# No hold relation on these crossings.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks {dsp_clk scan_clk}]
# scan_clk flops reach the controllers only through their synchronizers.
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
