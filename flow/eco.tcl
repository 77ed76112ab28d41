# Match finder ECO on the routed layout

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {![info exists ::env(FLOW_ECO_EDITS)] && ![info exists ::env(FLOW_HOOKS)]} {
    error "eco: the netlist step is a hook of the layout tool, and FLOW_HOOKS is unset"
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PORT [$bterm getName]] }
    return [lsort $pins]
}

# Take the fill out
remove_fillers

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
puts "flow: start with [dict size $start_cells] cells and [dict size $start_nets] signal nets"

# Open an incremental global route
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Take on the new netlist, or make the edits by hand
# Edits by hand serve where the netlist step would bring more cells than the ECO may add.
if {[info exists ::env(FLOW_ECO_EDITS)]} {
    source $::env(FLOW_ECO_EDITS)
} else {
    source $::env(FLOW_HOOKS)/eco_netlist.tcl
}

# Split the loads of changed nets over the fanout limit
# The netlist step can hang a whole group of loads on one new gate. Liberty's limit is 8, and each buffer here
# takes a run of loads sorted by place. Cells and nets never share a name, because sign-off's netlist reader
# refuses that.
set max_fanout 8
set split_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set splits 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $start_nets [$net getName]] && [dict get $start_nets [$net getName]] eq [net_pins $net]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $max_fanout || [llength [$net getBTerms]] > 0} continue
    set loads [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]} }}} $loads]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set name "[$net getName]_split_$group"
        set buffer [odb::dbInst_create $block $split_buffer ${name}_buffer]
        set branch [odb::dbNet_create $block $name]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        lassign [[[lindex $members [expr {[llength $members] / 2}]] getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr splits
    }
}
puts "flow: $splits buffers split changed nets over a fanout of $max_fanout"

# Sort the cells into kept, resized, added and removed
set kept {}
set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } else {
        lappend kept $inst
    }
}
set removed [expr {[dict size $start_cells] - [llength $kept] - [llength $resized]}]
puts "flow: [llength $added] cells added, $removed removed, [llength $resized] resized"

# Pull each added cell to the middle of the pins it connects
# The netlist step puts a new cell near one of its nets, which can be far from the others. Medians are taken a
# few times over, because added cells also connect to each other. Nets of over 16 pins are left out.
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} continue
        set middle [expr {[llength $xs] / 2}]
        $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    }
}

# Legalize the added and resized cells alone
# Every kept cell is locked where it stands, so that legalization moves only what the netlist step brought.
foreach inst $kept {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
}
check_placement

# Count the kept cells that moved
set moved 0
foreach inst $kept {
    lassign [dict get $start_cells [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
puts "flow: cells legalized, $moved kept cells moved"

# Take the wires off every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { dict set touched $name $net }
}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "flow: [dict size $touched] nets touched, wires taken off $unwired of them"

# Route what changed
global_route -end_incremental
puts "flow: global routes done"
detailed_route -output_drc $::output/9_route_drc.rpt
puts "flow: detailed routes done"

# Repair the timing of the changed layout
# The new cells are placed and routed without timing repair, and ECO 1 missed setup by 0.18 ns on the
# release 1.1 base, so the layout tool's routed repair follows where the hooks are given.
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/eco_after_route.tcl
    puts [format "flow: after the routed repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
puts "flow: rows filled"

# Count the cells again after the repair
set added 0
set resized 0
set moved 0
set present 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    incr present
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] - $present}]

# Write the figures and the final views
set figures [open $::env(FLOW_REPORTS)/eco_cells.rpt w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved"
puts $figures "nets_touched [dict size $touched]"
close $figures
file mkdir $::env(FLOW_FINAL)
write_def $::env(FLOW_FINAL)/match_finder.def
write_db $::env(FLOW_FINAL)/match_finder.odb
write_verilog $::env(FLOW_FINAL)/match_finder.v
puts "flow: final views in $::env(FLOW_FINAL)"
