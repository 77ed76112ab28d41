# Layout tool repair on the routed wires

# Even out the clock trees on the routed wires
# The trees are balanced on estimated wires, and a tree net that the router leads round a macro row comes out
# up to 0.1 ns late. Timing is repaired behind this, on the tree as it stands.
# The tool extracts without the slow corner's capacitance scale, and read 0.316 ns of clk skew where the project's
# figures read 0.350 ns with it, so the bound is divided by that scale. Rounds are judged by skew, because one
# judged by slack traded 31 ps of skew for setup that the timing repair below reaches anyway.
repair_clock_tree -max_skew [expr {$::cts_max_skew / [dict get $::capacitance_scales slow]}] -judge_by skew \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -route_args [list -output_drc $::output/9_route_drc.rpt]

# Repair hold and limits on the extracted wires, and route again what moved
# The tool extracts without the capacitance scale of the slow corner (1.12), so setup keeps 0.3 ns in hand and
# slew and load 15% of their limits.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 -design_args [list -slew_margin 15 -cap_margin 15] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -route_args [list -output_drc $::output/9_route_drc.rpt]
