# Match finder detailed placement

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Buffer the ports
# Sign-off wants a buffer behind every port that switches. The clocks are left to the tree. The clock gates
# are held only after this step, because the buffering skips a port whose loads include a held cell, and
# s_tvalid drives the enable of the input buffer's gate.
unset_dont_touch $clock_gates
buffer_ports -inputs -outputs
set_dont_touch $clock_gates

# Hold the port nets
# Later repairs may hang a load straight on a port, which sign-off counts as a port without a buffer.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getName] in {clk pclk}} continue
    $net setDoNotTouch 1
    incr held
}
puts "flow: ports buffered, $held port nets held"

# Repair slew, load and fanout
# This also builds the buffer tree of the scan enable, which reaches every scan flip-flop and clock gate.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "flow: design repaired, scan_en drives $scan_enable_loads pins at its port"

# Legalize
detailed_placement
optimize_mirroring
check_placement
puts "flow: cells legalized"

# Repair setup at placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
puts "flow: setup repaired"

save_stage 6_detail_place
