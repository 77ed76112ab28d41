# Match finder clock tree

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Find the inner macro rows
# Rows clear of the core's top and bottom edges have a channel on either side, and no signal layer crosses them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set row_centers {}
set row_west [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $halo || [$core yMax] - [$box yMax] < $halo} continue
    lappend row_centers [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_west [expr {min($row_west, [$box xMin])}]
}
set row_centers [lsort -integer -unique $row_centers]
set mouth_x [expr {$row_west - 2 * $halo}]
puts "flow: [llength $row_centers] inner macro rows, channel mouths at x [expr {$mouth_x / double($dbu)}] um"

# Sort points by channel
proc channel_of {y} {
    set channel 0
    foreach center $::row_centers { if {$y > $center} { incr channel } }
    return $channel
}

# Place the clock gates
# A gate inside a channel whose registers also lie in another one sent its clock back to the mouth and out
# again, 2.4 mm of trunk on the slowest branch. Such a gate is placed at the mouth, at the median height of its
# registers east of it, so that its channel buffers sit next to it. A gate whose registers share its channel is
# placed at their median, and registers west of the mouths are left out of both medians.
unset_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set moved_gates 0
set centered_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] gate_x gate_y
    set channels {}
    set sink_x {}
    set sink_y {}
    if {$gate_x >= $row_west} { dict set channels [channel_of $gate_y] 1 }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] -> x y
        if {$x < $row_west} continue
        dict set channels [channel_of $y] 1
        lappend sink_x $x
        lappend sink_y $y
    }
    if {![llength $sink_y]} continue
    set middle [expr {[llength $sink_y] / 2}]
    set median_x [lindex [lsort -integer $sink_x] $middle]
    set median_y [lindex [lsort -integer $sink_y] $middle]
    if {[dict size $channels] > 1} {
        $inst setLocation $mouth_x $median_y
        incr moved_gates
    } elseif {$gate_x >= $row_west} {
        $inst setLocation $median_x $median_y
        incr centered_gates
    }
}
puts "flow: $moved_gates clock gates moved to the channel mouths, $centered_gates to the middle of their registers"

# Feed each channel through its mouth
# The tree builder joins clusters across a macro row as if a wire could cross it, and the router then leads that
# wire round the end of the row, up to 1.3 mm more. So the sinks of every clock net east of the mouths get one
# buffer for each channel, held at the channel's mouth while the trees are built, and no tree net below it
# crosses a row. This covers the port's net and every clock gate's output alike. The clock gates count as sinks
# of the net that feeds them, because their feeds crossed rows too once the leaf clusters grew, and are held
# again before the trees are built. A gate inside a channel feeds its own channel directly, because a buffer at
# the mouth would send that clock west and back.
set channel_buffers {}
foreach net [$block getNets] {
    set source [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    set own_channel -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set source 1
        lassign [$inst getLocation] x y
        if {$x >= $row_west} { set own_channel [channel_of $y] }
    }
    if {!$source} continue
    set channels {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || !([$master isBlock] || [$master isSequential])} continue
        lassign [$iterm getAvgXY] -> x y
        if {$x < $row_west} continue
        set channel [channel_of $y]
        if {$channel == $own_channel} continue
        dict lappend channels $channel [list $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    dict for {channel sinks} $channels {
        set sinks [lsort -integer -index 0 $sinks]
        set y [lindex $sinks [expr {[llength $sinks] / 2}] 0]
        set name channel_${channel}_[string trim [$net getName] _]
        lappend channel_buffers [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [lmap sink $sinks { lindex $sink 1 }]] \
            -location [list [expr {$mouth_x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
    }
}
detailed_placement
foreach buffer $channel_buffers { [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM }
set_dont_touch $channel_buffers
puts "flow: [llength $channel_buffers] channel buffers at the mouths"

# Build the trees
# The kit's fanout limit of 8 binds the leaves, so clusters hold 8 sinks at most.
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_args
puts "flow: clock trees built"
foreach buffer $channel_buffers { [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED }

# Strengthen weak drivers of long tree nets
# The estimates read the weakest tree buffer on a long net too fast. Routed, a buf_2 on 640 um of trunk in the
# south channel had a 0.34 ns edge, and the two SRAM clock pins behind it came 0.2 ns after the rest of their
# branch. Such a buffer takes the next size in the list.
set weak_buffer [lindex $cts_buffers 0]
set strong_buffer [get_lib_cells [lindex $cts_buffers 1]]
set strengthened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $weak_buffer} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) <= $cts_weak_reach} continue
    replace_cell [get_cells [$inst getName]] $strong_buffer
    incr strengthened
}
puts "flow: $strengthened weak tree buffers on nets over $cts_weak_reach um strengthened"

# Legalize the tree's cells
detailed_placement
check_placement
report_clock_skew
puts "flow: tree cells legalized"

save_stage 7_clock_tree
