# Scan chains of the routed base

source [file join [file dirname [info script]] load.tcl]

proc plain_name {name} { string map {\\ ""} $name }

# Tell a spare flip-flop that no change has used yet
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]}]
}

# Follow a scan net back through buffers, delay cells and inverter pairs to a flip-flop or a port
proc scan_source {net {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [plain_name [$bterm getName]] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "Q" && [free_spare $driver]} {
            return [scan_source [[$driver findITerm SCD] getNet] $inverted]
        }
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "Q"} {
            return [list flop [plain_name [$driver getName]] $inverted]
        }
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
            return [scan_source [[$driver findITerm A] getNet] $inverted]
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            return [scan_source [[$driver findITerm A] getNet] [expr {!$inverted}]]
        }
        error "eco_chains: scan net [$net getName] is driven by [$driver getName] ($master)"
    }
    error "eco_chains: scan net [$net getName] has no driver"
}

proc chain_link {kind name net} {
    lassign [scan_source $net] source_kind source_name inverted
    if {$inverted} { error "eco_chains: the scan path into $name inverts" }
    return [list $kind $name $source_kind $source_name]
}

# Write the source of each scan input and of each scan output gate
# Free spare flip-flops are passed over, since the new netlist has none.
set chains [open $::env(FLOW_CHAINS) w]
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain_name [$inst getName]]
    if {[string match sg13g2_sdf* $master] && ![free_spare $inst]} {
        puts $chains [chain_link flop $name [[$inst findITerm SCD] getNet]]
        incr flops
    } elseif {[string match scan_out_gate_* $name]} {
        puts $chains [chain_link gate $name [[$inst findITerm A] getNet]]
        incr gates
    }
}
close $chains
puts "flow: $flops scan flip-flops and $gates scan output gates written to $::env(FLOW_CHAINS)"
