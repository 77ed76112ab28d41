# Scan chain stitching by location

source [file join [file dirname [info script]] load.tcl]
set dbu [$block getDbUnitsPerMicron]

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
    error "scan_stitch: no port $name"
}

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
    if {[dict exists $::roots [$net getName]]} { return [dict get $::roots [$net getName]] }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [plain_name [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set root [clock_root [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
            set root [clock_root [[$driver findITerm A] getNet]]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by [$driver getName] ($master)"
        }
        dict set ::roots [$net getName] $root
        return $root
    }
    error "scan_stitch: clock net [$net getName] has no driver"
}

# Sort scan flip-flops by clock domain
set roots {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
dict for {domain flops} $domains {
    puts "flow: [llength $flops] scan flip-flops in clock domain $domain"
    if {![dict exists $scan_chains $domain]} { error "scan_stitch: no chains are set aside for clock $domain" }
}

# Order each chain by location
# A domain's flip-flops are cut into strips by x, one for each chain, of equal length. Each chain runs north
# up the west half of its strip and back south down the east half, so that both ends lie near the south pins.
set chains {}
dict for {domain indexes} $scan_chains {
    if {![dict exists $domains $domain]} { error "scan_stitch: clock $domain has chains but no flip-flops" }
    set flops [lsort -real -index 0 [dict get $domains $domain]]
    set count [llength $indexes]
    set total [llength $flops]
    set start 0
    set position 0
    foreach index $indexes {
        incr position
        set end [expr {$position * $total / $count}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $strip] / 2}]
        set order [concat [lsort -real -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 1 [lrange $strip $half end]]]
        dict set chains $index [list $domain [lmap entry $order { lindex $entry 2 }]]
    }
}

# Keep synchronizer first stages off the chain ends
# A first stage may go metastable, so it never drives a scan output.
dict for {index chain} $chains {
    lassign $chain domain insts
    set last [expr {[llength $insts] - 1}]
    set moved $last
    while {$moved > 0 && [string match $sync_first_stage [plain_name [[lindex $insts $moved] getName]]]} { incr moved -1 }
    if {$moved != $last} {
        set insts [concat [lreplace $insts $moved $moved] [list [lindex $insts $moved]]]
        dict set chains $index [list $domain $insts]
        puts "flow: chain $index ends on [plain_name [[lindex $insts end] getName]] in place of a first stage"
    }
}

# Stitch the chains
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name [$inst getName]]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set scan_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]

dict for {index chain} $chains {
    lassign $chain domain insts
    lassign [port_net "scan_in\[$index\]"] in_port net
    foreach inst $insts {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # Hand the scan output from its tie cell to the last flip-flop, behind a gate on the scan enable.
    # The gate holds the port low in function mode, where sign-off gives the scan ports no budget.
    lassign [port_net "scan_out\[$index\]"] out_port old_net
    set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    set last_location [[lindex $insts end] getLocation]
    $gate setLocation {*}$last_location
    $gate setPlacementStatus PLACED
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
    puts "flow: chain $index ($domain) holds [llength $insts] flip-flops"
}

save_stage 5_scan_stitch
