# Routed timing report

source [file join [file dirname [info script]] load.tcl]
set reports $::env(FLOW_REPORTS)

# Extract the routed wires
read_routed_parasitics
puts "flow: routed timing with the sign-off constraints of function mode"

# Count the router's markers
set markers 0
set marker_report $::output/9_route_drc.rpt
if {![file exists $marker_report]} { error "report_routed: no marker report $marker_report" }
set report [open $marker_report]
while {[gets $report line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} { incr markers }
}
close $report

# Summary
set summary [open $reports/routed_timing.rpt w]
foreach corner $::env(FLOW_CORNERS) {
    puts $summary [format "setup %s %.3f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "hold %s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "tns %.3f" [sta::total_negative_slack -max]]
puts $summary "drc $markers"
close $summary

# Full reports
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/routed_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $reports/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.rpt
report_design_area > $reports/routed_area.rpt
puts "flow: reports in $reports"
