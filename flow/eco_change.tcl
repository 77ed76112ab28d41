# Functional change of an ECO, as a patch

source [file join [file dirname [info script]] load.tcl]

proc plain_name {name} { string map {\\ ""} $name }

proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
    return $pins
}

# Take out the spare cells that are still free
# A spare is free while its inputs hang on spare tie nets. Each free flip-flop is cut out of its chain, so that
# the chains match those that the netlist step reads, and what the change does is all that differs afterwards.
set free_spares 0
set spare_masters {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} { set free 0 }
    }
    if {!$free} continue
    dict set spare_masters [[$inst getMaster] getName] 1
    if {[[$inst getMaster] isSequential]} {
        set chain_in [[$inst findITerm SCD] getNet]
        set chain_out [[$inst findITerm Q] getNet]
        if {$chain_out ne "NULL"} {
            foreach iterm [$chain_out getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $chain_in
            }
            odb::dbNet_destroy $chain_out
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr free_spares
}
set tie_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_*_tie* [$inst getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr tie_cells
}
puts "flow: $free_spares free spare cells and $tie_cells unused tie cells taken out"

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "flow: start with [dict size $start_cells] cells"

# Make the change
if {[info exists ::env(FLOW_ECO_EDITS)]} {
    source $::env(FLOW_ECO_EDITS)
} else {
    source $::env(FLOW_HOOKS)/eco_netlist.tcl
}

# Sort the cells into new, dead and rewired
# A resized cell counts as dead and new, since a spare must take its place.
set new_cells {}
set rewires {}
set present {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins [pin_nets $inst]
    dict set present $name 1
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne $master} {
        lappend new_cells [list $name $master $pins]
        continue
    }
    set old_pins [lindex [dict get $start_cells $name] 1]
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
        set old [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set now [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$old ne $now} { lappend rewires [list $name $pin $now] }
    }
}
set dead_cells {}
dict for {name start} $start_cells {
    if {![dict exists $present $name]} { lappend dead_cells $name }
}
foreach cell $new_cells {
    if {[dict exists $start_cells [lindex $cell 0]]} { lappend dead_cells [lindex $cell 0] }
}
puts "flow: [llength $new_cells] new cells, [llength $dead_cells] dead cells, [llength $rewires] rewired pins"

# Keep the new registers apart
# Each new register takes a spare flip-flop of its clock as it stands, so only the new gates are mapped. The
# register's data, output and reset nets become ports of the patch or stay as nets between registers.
set new_flops {}
set new_gates {}
foreach cell $new_cells {
    if {[[[ord::get_db] findMaster [lindex $cell 1]] isSequential]} {
        lappend new_flops $cell
    } else {
        lappend new_gates $cell
    }
}
puts "flow: [llength $new_gates] new gates and [llength $new_flops] new registers"

# Write the patch
# Nets that the new gates share with the rest of the design become the ports of a module, which synthesis maps
# onto the spare cells' types.
set net_users {}
foreach cell $new_gates {
    lassign $cell name master pins
    set cell_master [[ord::get_db] findMaster $master]
    dict for {pin net} $pins {
        set direction [[$cell_master findMTerm $pin] getIoType]
        dict lappend net_users $net $direction
    }
}
set new_names {}
foreach cell $new_gates { dict set new_names [lindex $cell 0] 1 }
set outside {}
foreach net [dict keys $net_users] {
    set db_net [$block findNet $net]
    set inside 0
    foreach iterm [$db_net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { incr inside }
    }
    if {[llength [$db_net getBTerms]] > 0 || [llength [$db_net getITerms]] > $inside} { dict set outside $net 1 }
}
set ports {}
set port_lines {}
set index 0
foreach net [lsort [dict keys $net_users]] {
    if {![dict exists $outside $net]} continue
    set direction [expr {"OUTPUT" in [dict get $net_users $net] ? "output" : "input"}]
    dict set ports $net [list port_$index $direction]
    lappend port_lines "  $direction port_$index"
    incr index
}
set verilog [open $::env(FLOW_ECO_PATCH).v w]
puts $verilog "// Written by flow/eco_change.tcl: the function of the change's new cells, for mapping onto spare cells"
puts $verilog "module eco_patch ("
puts $verilog [join $port_lines ",\n"]
puts $verilog ");"
set wires {}
foreach net [dict keys $net_users] {
    if {![dict exists $ports $net]} { dict set wires $net wire_[dict size $wires] }
}
dict for {net wire} $wires { puts $verilog "  wire $wire;" }
foreach cell $new_gates {
    lassign $cell name master pins
    foreach pin [get_lib_pins */$master/*] {
        if {[get_property $pin direction] ne "output"} continue
        set output [get_property $pin name]
        if {![dict exists $pins $output]} continue
        set expression [string map {+ " | " * " & " ! ~} [get_property $pin function]]
        set expression [regsub -all {\m([01])\M} $expression {1'b\1}]
        foreach input [lsort -command {apply {{a b} { expr {[string length $b] - [string length $a]} }}} [dict keys $pins]] {
            if {$input eq $output} continue
            set net [dict get $pins $input]
            set signal [expr {[dict exists $ports $net] ? [lindex [dict get $ports $net] 0] : [dict get $wires $net]}]
            set expression [regsub -all "\\m$input\\M" $expression $signal]
        }
        set net [dict get $pins $output]
        set signal [expr {[dict exists $ports $net] ? [lindex [dict get $ports $net] 0] : [dict get $wires $net]}]
        puts $verilog "  assign $signal = $expression;  // $master"
    }
}
puts $verilog "endmodule"
close $verilog

set patch [open $::env(FLOW_ECO_PATCH).tcl w]
puts $patch "# Written by flow/eco_change.tcl: the patch of a change, for flow/eco_spares.tcl"
puts $patch [list set patch_ports $ports]
puts $patch [list set patch_dead $dead_cells]
puts $patch [list set patch_rewires $rewires]
set flop_nets {}
set patch_flops {}
foreach cell $new_flops {
    lassign $cell name master pins
    set kept {}
    foreach pin {D Q RESET_B CLK} {
        if {![dict exists $pins $pin]} { error "eco_change: the new register $name has no net on $pin" }
        dict set kept $pin [dict get $pins $pin]
        lappend flop_nets [dict get $pins $pin]
    }
    lappend patch_flops [list $name $master $kept]
}
puts $patch [list set patch_flops $patch_flops]
set new_nets {}
foreach net [concat [dict keys $net_users] [lmap rewire $rewires { lindex $rewire 2 }] $flop_nets] {
    if {$net ne "" && ![dict exists $start_nets $net] && $net ni $new_nets} { lappend new_nets $net }
}
puts $patch [list set patch_new_nets $new_nets]
close $patch
set cells [open $::env(FLOW_ECO_PATCH).cells w]
puts $cells [join [concat [lsort [dict keys $spare_masters]] sg13g2_tielo sg13g2_tiehi] \n]
close $cells
puts "flow: patch of [dict size $ports] ports in $::env(FLOW_ECO_PATCH).v and .tcl"
