# Match finder, scan shift mode

# Clocks
# Both clocks shift at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode held high
# The test mode bypasses the reset synchronizers. The scan enable stays free, so this mode times its tree to the
# scan flip-flops and the clock gates' test pins, the shift paths and the capture paths at the tester's 40 ns.
set_case_analysis 1 [get_ports test_mode]

# Resets held inactive
# Both resets stay high while the chains shift. With the synchronizers bypassed they would otherwise reach
# every flip-flop of both domains straight from the pins.
set_case_analysis 1 [get_ports {rst_n preset_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Ports of the clk domain
set clk_in [get_ports {s_tdata[*] s_tkeep[*] s_tlast s_tvalid m_tready
                       scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                       scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_out [get_ports {s_tready m_tdata[*] m_tkeep[*] m_tlast m_tvalid
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                        scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                        scan_out[14]}]
set_input_delay {*}$clk_arrival -max 10.0 $clk_in
set_input_delay {*}$clk_arrival -min 0.1 $clk_in
set_output_delay {*}$clk_arrival -max 10.0 $clk_out
set_output_delay {*}$clk_arrival -min 0.0 $clk_out

# Ports of the pclk domain
set pclk_in [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
set pclk_out [get_ports {prdata[*] pready pslverr irq scan_out[15]}]
set_input_delay {*}$pclk_arrival -max 10.0 $pclk_in
set_input_delay {*}$pclk_arrival -min 0.1 $pclk_in
set_output_delay {*}$pclk_arrival -max 10.0 $pclk_out
set_output_delay {*}$pclk_arrival -min 0.0 $pclk_out

# Scan enable
# The tester drives scan_en to both domains, so it gets the shift budget against each clock.
set_input_delay {*}$clk_arrival -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0.1 [get_ports scan_en]
set_input_delay {*}$pclk_arrival -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_arrival -min 0.1 -add_delay [get_ports scan_en]

# Crossings between clk and pclk
# No chain crosses between the clocks, and the functional crossings run into synchronizers or a handshake, so
# the paths that registers launch keep the bound of function mode and have no hold check. The tester runs both
# clocks from one 40 ns cycle, so scan_en, which the budgets above give against each clock, is timed into the
# other clock's flip-flops as a path of one cycle too.
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
