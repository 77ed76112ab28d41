# Match finder, function mode

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs held low
# Function mode holds the scan enable and the test mode low, which closes the scan paths and the reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan inputs held low
# The scan inputs are held low in function mode, and the scan outputs are gated by the scan enable, so
# neither needs a budget here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Stream input (clk)
set stream_in [get_ports {s_tdata[*] s_tkeep[*] s_tlast s_tvalid}]
set_input_delay {*}$clk_arrival -max 3.2 $stream_in
set_input_delay {*}$clk_arrival -min 0.1 $stream_in
set_output_delay {*}$clk_arrival -max 3.2 [get_ports s_tready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports s_tready]

# Token output (clk)
set token_out [get_ports {m_tdata[*] m_tkeep[*] m_tlast m_tvalid}]
set_output_delay {*}$clk_arrival -max 4.0 $token_out
set_output_delay {*}$clk_arrival -min 0.0 $token_out
set_input_delay {*}$clk_arrival -max 4.0 [get_ports m_tready]
set_input_delay {*}$clk_arrival -min 0.1 [get_ports m_tready]

# APB3 and interrupt (pclk)
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$pclk_arrival -max 9.0 $apb_in
set_input_delay {*}$pclk_arrival -min 0.1 $apb_in
set_output_delay {*}$pclk_arrival -max 9.0 $apb_out
set_output_delay {*}$pclk_arrival -min 0.0 $apb_out

# Resets
# Both resets are asserted asynchronously and released through synchronizers in their own domain, so each gets
# a bound of one clk period from the pin in place of a budget, and no hold check.
set_input_delay {*}$clk_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0.0 [get_ports preset_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Crossings between clk and pclk
# Every path between the two clocks runs into a two-flop synchronizer (mf_sync) or into the held word of a
# request-acknowledge handshake. Each is bounded by one clk period without latency, and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
