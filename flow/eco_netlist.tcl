# Scan netlist of an ECO

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

proc plain_name {name} { string map {\\ ""} $name }

proc port_net {name} {
    foreach bterm [$::block getBTerms] {
        if {[plain_name [$bterm getName]] eq $name} {
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                $bterm connect $net
            }
            return [list $bterm $net]
        }
    }
    error "eco_netlist: no port $name"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_netlist: the new netlist has no flip-flop $name" }
    return $inst
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name [$inst getName]]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc source_net {kind name} {
    if {$kind eq "port"} { return [lindex [port_net $name] 1] }
    return [output_net [find_inst $name]]
}

# Swap each flip-flop for its scan twin, as the base flow does
set scan_enable [lindex [port_net scan_en] 1]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set scan_master [$db findMaster [dict get $scan_swap $name]]
    set old_name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${old_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $old_name
    incr swapped
}
puts "flow: $swapped flip-flops swapped to scan flip-flops"

# Read the chains of the base
set links {}
set gates {}
set chains [open $::env(FLOW_CHAINS)]
while {[gets $chains line] >= 0} {
    lassign $line kind name source_kind source_name
    if {$kind eq "flop"} {
        dict set links $name [list $source_kind $source_name]
    } else {
        dict set gates $name [list $source_kind $source_name]
    }
}
close $chains

# Stitch every flip-flop where the base has it
# A flip-flop that the base lacks would need a place in a chain, so it stops the ECO here.
set stitched 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [plain_name [$inst getName]]
    if {![dict exists $links $name]} { error "eco_netlist: $name is a new flip-flop and has no place in a chain" }
    [$inst findITerm SCD] connect [source_net {*}[dict get $links $name]]
    dict unset links $name
    incr stitched
}
if {[dict size $links]} { error "eco_netlist: [dict size $links] flip-flops of the base are gone, [lindex [dict keys $links] 0] first" }
puts "flow: $stitched flip-flops stitched as in the base"

# Gate each scan output on the scan enable, as the base flow does
set scan_gate_master [$db findMaster sg13g2_and2_1]
dict for {name source} $gates {
    regexp {([0-9]+)$} $name -> index
    set gate [odb::dbInst_create $block $scan_gate_master $name]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect [source_net {*}$source]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated

    # Drop the buffers and tie cell that held the port, as far as nothing else uses them
    lassign [port_net "scan_out\[$index\]"] out_port old_net
    $out_port disconnect
    $out_port connect $gated
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
        set next_net NULL
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {![regexp {^sg13g2_(tie|buf)} [[$driver getMaster] getName]]} continue
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set next_net [$input getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
        set old_net $next_net
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] > 1} break
    }
}
puts "flow: [dict size $gates] scan outputs gated"

write_verilog $::env(FLOW_ECO_NETLIST)
puts "flow: scan netlist in $::env(FLOW_ECO_NETLIST)"
