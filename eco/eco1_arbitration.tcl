# Arbitration edit

# Read the change sites
# The script of the same name finds them in the start netlist: the priority's inputs and outputs by their
# function, and the threshold bits whose tie the revision's synthesis changes.
source $::env(FLOW_ECO_FLAG)

proc plain_name {name} { string map {\\ ""} $name }

# Release a held cell of the sites for its edit
proc site_inst {name} {
    foreach inst [$::block getInsts] {
        if {[plain_name [$inst getName]] eq $name} {
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "eco1_arbitration: no cell $name"
}

proc site_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco1_arbitration: no net $name" }
    return $net
}

# Add a gate named after its output
# The cell takes the suffix _gate, since sign-off's netlist reader refuses a cell and a net of one name.
set eco_gates {}
proc add_gate {master name pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_gate]
    dict for {pin net} $pins {
        if {[string match eco1_* $net]} {
            set found [$::block findNet $net]
            if {$found eq "NULL"} { set found [odb::dbNet_create $::block $net] }
            set net $found
        } else {
            set net [site_net $net]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_gates $inst
    return $inst
}

# Take each priority output from its old driver
foreach role {selected grant rebuild} {
    lassign [set priority_$role] driver pin net
    set iterm [[site_inst $driver] findITerm $pin]
    $iterm disconnect
    set priority_output($role) $net
}

# Rank the rebuild read above the scrub read
# The scrubber is selected and granted only while no rebuild read is pending, and a rebuild read is granted
# whenever the datapath leaves the port.
# Each output reads the copies of the requests that its old cells read.
add_gate sg13g2_nor2b_1 eco1_scrub_only [list A $rebuild_for_selected B_N $scrub_for_selected Y $priority_output(selected)]
add_gate sg13g2_inv_1 eco1_grant_rebuild_n [list A $rebuild_for_grant Y eco1_grant_rebuild_n]
add_gate sg13g2_nor2b_1 eco1_grant_datapath_n [list A $datapath_for_grant B_N eco1_grant_rebuild_n Y eco1_grant_datapath_n]
add_gate sg13g2_and2_1 eco1_scrub_grant [list A $scrub_for_grant B eco1_grant_datapath_n X $priority_output(grant)]
add_gate sg13g2_nor2b_1 eco1_rebuild_grant [list A $datapath_for_rebuild B_N $rebuild_for_rebuild Y $priority_output(rebuild)]

# Tie the threshold bits anew
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match u_scrubber.u_threshold.* [plain_name [$inst getName]]]} continue
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { dict set tie_nets [expr {$master eq "sg13g2_tiehi"}] [$iterm getNet] }
    }
}
foreach value {0 1} {
    if {![dict exists $tie_nets $value]} { error "eco1_arbitration: no tie cell of value $value in the threshold" }
}
dict for {buffer value} $threshold_changes {
    set iterm [[site_inst $buffer] findITerm A]
    $iterm disconnect
    $iterm connect [dict get $tie_nets $value]
}

# Start each gate at the old driver of the grant
lassign [[site_inst [lindex $priority_grant 0]] getLocation] x y
foreach inst $eco_gates {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "flow: [llength $eco_gates] gates added at the search port's priority, [dict size $threshold_changes] threshold bits tied anew"
