# Match finder, layout constraints

# Function mode
source [file join [file dirname [info script]] func.sdc]

# Test inputs free
# The flow leaves the scan enable and the test mode free, so that repair sees the shift paths and builds the
# scan enable tree. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0.1 [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_arrival -max 2.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_arrival -min 0.1 -add_delay [get_ports {scan_en test_mode}]

# Scan chains (clk chains 0 to 14, pclk chain 15)
# Function mode leaves the scan ports untimed behind the held enable. The flow times each chain in its own
# domain, so that repair sees the ports once the chains are stitched.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14]}]
set_input_delay {*}$clk_arrival -max 2.0 $clk_scan_in
set_input_delay {*}$clk_arrival -min 0.1 $clk_scan_in
set_output_delay {*}$clk_arrival -max 2.0 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_arrival -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_arrival -min 0.1 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_arrival -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_out[15]}]
