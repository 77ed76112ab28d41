# Match finder timing repair behind the tree

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Tighten setup at the change sites
# The uncertainty is set in this stage's session alone, so sign-off and the reports see the plain constraints.
set_clock_uncertainty -setup $eco_site_uncertainty [get_pins [lmap pattern $eco_site_registers { string cat $pattern /CLK }]]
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

# Report clk arrivals by branch
# The derates are taken out, as in the project's clock-tree figures. Each register and SRAM clock pin is
# counted under the clock gate ahead of it, or under the port for the free branch.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc clock_branch {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return undriven }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_names {A_CLK B_CLK}
    } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
        set pin_names {CLK}
    } else {
        continue
    }
    foreach pin_name $pin_names {
        set pin [get_pins "[$inst getName]/$pin_name"]
        if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} continue
        set branch [clock_branch [[$inst findITerm $pin_name] getNet]]
        dict lappend arrivals $branch [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
set report [open $::env(FLOW_REPORTS)/8_clock_repair_branches.rpt w]
set all {}
dict for {branch entries} $arrivals {
    set entries [lsort -real -index 0 $entries]
    lappend all {*}$entries
    puts $report [format "%-24s %5d pins %.3f to %.3f ns, median %.3f (%s to %s)" $branch [llength $entries] \
        [lindex $entries 0 0] [lindex $entries end 0] [lindex $entries [expr {[llength $entries] / 2}] 0] \
        [lindex $entries 0 1] [lindex $entries end 1]]
}

# List tree nets across a macro row
# The estimates take such a wire straight over the macros, where no signal layer is free to cross them, and the
# router leads it round the end of the row, so these nets come out late after routing.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc blocked {x y_low y_high} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] > $y_low && [$box yMax] < $y_high} { return 1 }
    }
    return 0
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] -> driver_x driver_y
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] -> load_x load_y
        set y_low [expr {min($driver_y, $load_y)}]
        set y_high [expr {max($driver_y, $load_y)}]
        if {[blocked $driver_x $y_low $y_high] && [blocked $load_x $y_low $y_high]} {
            puts $report "across a macro row: [$net getName] to [[$iterm getInst] getName]"
            incr crossing
            break
        }
    }
}

set all [lsort -real -index 0 $all]
set spread [format "clk at %d pins, %.3f to %.3f ns, skew %.3f ns on estimated wires" [llength $all] \
    [lindex $all 0 0] [lindex $all end 0] [expr {[lindex $all end 0] - [lindex $all 0 0]}]]
puts $report $spread
close $report
puts "flow: $spread, $crossing tree nets across a macro row"
