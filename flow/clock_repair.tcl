# Match finder timing repair behind the tree

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement
puts [format "flow: before repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and load, then setup
# Hold waits for the global routes, because delay cells added here stay on paths that the routes make long.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# Report the worst paths
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(FLOW_REPORTS)/8_clock_repair_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $::env(FLOW_REPORTS)/8_clock_repair_hold.rpt
puts [format "flow: after repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalize
detailed_placement
check_placement
puts "flow: cells legalized"

save_stage 8_clock_repair
