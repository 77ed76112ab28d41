# Match finder routing

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Tighten setup at the change sites
# The uncertainty is set in this stage's session alone, so sign-off and the reports see the plain constraints.
set_clock_uncertainty -setup $eco_site_uncertainty [get_pins [lmap pattern $eco_site_registers { string cat $pattern /CLK }]]

# Route globally
# Metal2 and Metal3 are eased most, because the SRAM pins and the cells' pins crowd them.
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
puts "flow: global routes done"

# Repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reroute the repaired nets
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Report the worst paths
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(FLOW_REPORTS)/9_route_global_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $::env(FLOW_REPORTS)/9_route_global_hold.rpt
puts [format "flow: on global routes, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route in detail
detailed_route -output_drc $::output/9_route_drc.rpt
puts "flow: detailed routes done"

# Repair on the routed wires, where the layout tool has a step for it
# The step routes again what it changed, and writes the router's markers anew.
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS)/after_route.tcl }

# Repair slew, load and setup on sign-off's reading of the wires
# The tool's routed repair extracts without the slow corner's capacitance scale and read the worst path 0.33 ns
# better than sign-off, where long wires round the macro rows decide it, and left a buffer driving 312.7 fF
# against the 300 fF limit. Slew and load, then setup, are repaired again on the scaled extraction, with every
# cell that was there locked, and the nets of new, resized or moved cells are routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
read_routed_parasitics
puts [format "flow: extracted, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $start_cells [$inst getName]] || [dict get $start_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
global_route -end_incremental
detailed_route -output_drc $::output/9_route_drc.rpt
read_routed_parasitics
puts [format "flow: setup repaired on the extracted wires, $touched nets routed again, setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 9_route
