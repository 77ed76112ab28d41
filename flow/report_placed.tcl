# Placed timing report

source [file join [file dirname [info script]] load.tcl]
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
puts "flow: timing at $corner with the sign-off constraints of function mode"

# Summary
set summary [open $reports/placed_timing.rpt w]
puts $summary [format "wns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold %.3f" [sta::worst_slack -min]]

# Budgets of the SRAM reads and of the search loop
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set window_macros [lsearch -all -inline -regexp [lmap cell $macros { get_full_name $cell }] {u_window}]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set window_addresses [get_pins -of_objects [get_cells $window_macros] -filter "name =~ A_ADDR*"]
foreach {name arguments} [list sram_read [list -from $macro_outputs] search_loop [list -to $window_addresses]] {
    set worst [lindex [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "report_placed: no path for $name" }
    puts $summary [format "%s %.3f %s to %s" $name [get_property $worst slack] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}

# Worst paths with their depth
puts $summary ""
puts $summary [format "%-8s %-6s %-60s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set depth 0
    foreach pin [$path pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} { incr depth }
    }
    puts $summary [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] [expr {$depth - 1}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $summary

# Full reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

# Write the placed netlist for the power estimate
file mkdir $reports/placed
write_verilog $reports/placed/match_finder.v
puts "flow: reports in $reports"
