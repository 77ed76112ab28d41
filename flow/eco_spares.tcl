# Metal-only ECO on spare cells

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set db [ord::get_db]
set eco_name $::env(FLOW_ECO_NAME)
source $::env(FLOW_ECO_PATCH).tcl

proc plain_name {name} { string map {\\ ""} $name }

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PORT [$bterm getName]] }
    return [lsort $pins]
}

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median_point {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -integer [lmap point $points { lindex $point 0 }]] $middle] \
         [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $middle]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
puts "flow: start with [dict size $start_cells] cells and [dict size $start_nets] signal nets"

# Find the free spares and the spare tie nets
# A spare is free while its inputs hang on spare tie nets. Each tie net may take loads up to the fanout limit.
set max_fanout 8
set free {}
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_tie_(high|low)} [$net getName] -> level]} { dict set tie_nets [$net getName] $level }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
    set is_free 1
    foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} { set is_free 0 }
    }
    foreach iterm [output_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} { set is_free 0 }
    }
    if {$is_free} { dict lappend free [[$inst getMaster] getName] $inst }
}
puts "flow: [tcl::mathop::+ {*}[lmap list [dict values $free] { llength $list }]] free spare gates of [dict size $free] types"

# Follow a clock net back to its gate or port
# Tree buffers are passed, and the first clock gate or port found names the leaf's clock.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco_spares: clock net [$net getName] has no driver" }
        if {[string match *lgcp* [[$driver getMaster] getName]]} { return "gate [$driver getName]" }
        set net [[lindex [input_iterms $driver] 0] getNet]
    }
    error "eco_spares: clock net [$net getName] is deeper than 64 cells"
}

# Find the free spare flip-flops by clock
# A spare flip-flop is free while its data is tied. The last register of a chain drives the scan output, so it
# is passed over: a synchronizer stage there would feed more than its next stage. Hold buffers on a chain are
# followed to the next scan input.
proc feeds_only_scan {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return 0 }
        set next [[lindex [output_iterms $inst] 0] getNet]
        if {$next eq "NULL" || ![feeds_only_scan $next]} { return 0 }
    }
    return 1
}
set free_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![dict exists $tie_nets [$data getName]]} continue
    set chain_net [[$inst findITerm Q] getNet]
    if {$chain_net eq "NULL" || ![feeds_only_scan $chain_net]} continue
    dict lappend free "flop [clock_source [[$inst findITerm CLK] getNet]]" $inst
    incr free_flops
}
puts "flow: $free_flops free spare flip-flops inside the chains"

# Read the mapped patch
set file [open $::env(FLOW_ECO_MAPPED)]
set text [regsub -all {/\*.*?\*/|//[^\n]*} [read $file] ""]
close $file
set gates {}
foreach {- master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set pins {}
    foreach {- pin signal} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]*)\s*\)} $body] { dict set pins $pin $signal }
    lappend gates [list $name $master $pins]
}
set aliases {}
foreach {- left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+?)\s*;} $text] { dict set aliases $left $right }
puts "flow: the mapped patch holds [llength $gates] cells and [dict size $aliases] assignments"

# Name the patch's signals in the layout
# Ports are nets of the design, and the patch's own wires become new nets.
set signal_nets {}
dict for {net port} $patch_ports { dict set signal_nets [lindex $port 0] $net }
foreach net $patch_new_nets {
    if {[$block findNet $net] eq "NULL"} { odb::dbNet_create $block $net }
}
proc signal_net {signal} {
    if {[string match net:* $signal]} {
        set name [string range $signal 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        return $net
    }
    if {![dict exists $::signal_nets $signal]} {
        set name "${::eco_name}_patch_[string trim $signal _]"
        if {[$::block findNet $name] eq "NULL"} { odb::dbNet_create $::block $name }
        dict set ::signal_nets $signal $name
    }
    return [$::block findNet [dict get $::signal_nets $signal]]
}

# Find the constants
# A tie cell gives a constant, and so does a buffer behind one. Their loads go to spare tie nets instead.
set constants {}
foreach {signal value} {1'b0 low 1'b1 high} { dict set constants $signal $value }
for {set round 0} {$round < 4} {incr round} {
    foreach gate $gates {
        lassign $gate name master pins
        switch -regexp -- $master {
            {^sg13g2_tielo} { dict set constants [dict get $pins L_LO] low }
            {^sg13g2_tiehi} { dict set constants [dict get $pins L_HI] high }
            {^sg13g2_buf_} {
                if {[dict exists $constants [dict get $pins A]]} { dict set constants [dict get $pins X] [dict get $constants [dict get $pins A]] }
            }
        }
    }
}
set logic {}
foreach gate $gates {
    lassign $gate name master pins
    set driven [lindex [lmap {pin signal} $pins { expr {$pin in {X Y Q L_LO L_HI} ? $signal : [continue]} }] 0]
    if {![dict exists $constants $driven]} { lappend logic $gate }
}
dict for {left right} $aliases {
    if {![dict exists $constants $right]} { error "eco_spares: the assignment $left = $right is not a constant" }
    dict set constants $left [dict get $constants $right]
}
puts "flow: [llength $logic] gates to place on spares, [dict size $constants] constant signals"

# Add the new registers
# Each takes a spare flip-flop whose leaf comes from the same clock gate or port as the register's clock. Its
# data, output and reset go by their patch ports, or by net where only registers share them.
if {![info exists patch_flops]} { set patch_flops {} }
foreach flop $patch_flops {
    lassign $flop name master pins
    set clock_net [$block findNet [dict get $pins CLK]]
    if {$clock_net eq "NULL"} { error "eco_spares: no clock net [dict get $pins CLK] for $name" }
    set flop_pins {}
    foreach pin {D Q RESET_B} {
        set net [dict get $pins $pin]
        dict set flop_pins $pin [expr {[dict exists $patch_ports $net] ? [lindex [dict get $patch_ports $net] 0] : "net:$net"}]
    }
    lappend logic [list $name "flop [clock_source $clock_net]" $flop_pins]
}
puts "flow: [llength $patch_flops] registers to place on spare flip-flops"

# Open an incremental global route
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cut the dead cells out
# Their outputs are freed, and their inputs are tied once the spares are wired.
set to_tie {}
foreach name $patch_dead {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_spares: no dead cell $name" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        if {[$iterm isInputSignal]} { lappend to_tie $iterm }
        $iterm disconnect
    }
}

# Rewire the kept cells
# A cell held at a known change site is released for its own rewiring.
foreach rewire $patch_rewires {
    lassign $rewire name pin net_name
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$net_name ne ""} {
        $iterm connect [$block findNet $net_name]
    } elseif {[$iterm isInputSignal]} {
        lappend to_tie $iterm
    }
}
puts "flow: [llength $patch_dead] dead cells cut out, [llength $patch_rewires] kept pins rewired"

# Aim each gate at the middle of what it connects
# Pins outside the patch give the first aim, and gates that share a wire pull on each other over a few rounds.
set aims {}
for {set round 0} {$round < 4} {incr round} {
    foreach gate $logic {
        lassign $gate name master pins
        set points {}
        dict for {pin signal} $pins {
            if {[dict exists $constants $signal]} continue
            if {[string match port_* $signal] || [string match net:* $signal]} {
                set net [signal_net $signal]
                if {[llength [$net getITerms]] <= 16} {
                    foreach iterm [$net getITerms] { lappend points [inst_point [$iterm getInst]] }
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} { lappend points [list $x $y] }
                }
            }
            foreach other $logic {
                if {[lindex $other 0] eq $name || ![dict exists $aims [lindex $other 0]]} continue
                if {$signal in [dict values [lindex $other 2]]} { lappend points [dict get $aims [lindex $other 0]] }
            }
        }
        if {[llength $points]} { dict set aims $name [median_point $points] }
    }
}

# Give each gate a free spare of its type by its distance to its fan-in and fan-out
# The gate with the most placed ends chooses first, and each choice fixes an end for the gates that share a wire
# with it, so that a chain of gates takes spares near each other.
proc gate_ends {gate} {
    lassign $gate name master pins
    set points {}
    dict for {pin signal} $pins {
        if {[dict exists $::constants $signal]} continue
        if {[string match port_* $signal] || [string match net:* $signal]} {
            set net [signal_net $signal]
            if {[llength [$net getITerms]] <= 16} {
                foreach iterm [$net getITerms] { lappend points [list 1 [inst_point [$iterm getInst]]] }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} { lappend points [list 1 [list $x $y]] }
            }
        }
        foreach other $::logic {
            set other_name [lindex $other 0]
            if {$other_name eq $name || $signal ni [dict values [lindex $other 2]]} continue
            if {[dict exists $::assigned $other_name]} {
                lappend points [list 2 [inst_point [dict get $::assigned $other_name]]]
            } elseif {[dict exists $::aims $other_name]} {
                lappend points [list 1 [dict get $::aims $other_name]]
            }
        }
    }
    return $points
}
set assigned {}
set waiting $logic
while {[llength $waiting]} {
    set best_gate ""
    foreach gate $waiting {
        set fixed [llength [lsearch -all -index 0 [gate_ends $gate] 2]]
        set count [expr {$fixed * 100 + [llength [gate_ends $gate]]}]
        if {$best_gate eq "" || $count > [lindex $best_gate 0]} { set best_gate [list $count $gate] }
    }
    set gate [lindex $best_gate 1]
    lassign $gate name master pins
    set ends [gate_ends $gate]
    if {[llength $ends] == 0} { error "eco_spares: gate $name connects to nothing placed" }
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "eco_spares: no free spare $master is left for $name"
    }
    # Take both stages of a synchronizer, or a register and the one it feeds in one clock, from one island and
    # side by side.
    set candidates [dict get $free $master]
    if {[string match "flop *" $master]} {
        foreach other $logic {
            lassign $other other_name other_master other_pins
            if {$other_master ne $master || ![dict exists $assigned $other_name]} continue
            if {[dict get $other_pins Q] ne [dict get $pins D] && [dict get $other_pins D] ne [dict get $pins Q]} continue
            set partner [dict get $assigned $other_name]
            regexp {^(spare_\d+)_} [$partner getName] -> island
            set candidates [lmap spare $candidates { expr {[string match ${island}_* [$spare getName]] ? $spare : [continue]} }]
            if {[llength $candidates] == 0} { error "eco_spares: island $island has no free flip-flop left for $name beside $other_name" }
            set candidates [lrange [lsort -integer -index 0 [lmap spare $candidates { list [distance [inst_point $spare] [inst_point $partner]] $spare }]] 0 0]
            set candidates [list [lindex $candidates 0 1]]
        }
    }
    set best ""
    foreach spare $candidates {
        set point [inst_point $spare]
        set cost 0
        foreach end $ends { set cost [expr {$cost + [lindex $end 0] * [distance $point [lindex $end 1]]}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spare] }
    }
    set spare [lindex $best 1]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set assigned $name $spare
    set waiting [lsearch -all -inline -not -exact $waiting $gate]
}

# Wire the spares
set used {}
foreach gate $logic {
    lassign $gate name master pins
    set spare [dict get $assigned $name]

    # Wire a register's data and reset, and move its chain net's loads onto its output
    # The clock and scan pins stay as the base left them.
    if {[string match "flop *" $master]} {
        foreach pin {D RESET_B} {
            set iterm [$spare findITerm $pin]
            $iterm disconnect
            $iterm connect [signal_net [dict get $pins $pin]]
        }
        set q_pin [$spare findITerm Q]
        set chain [$q_pin getNet]
        set net [signal_net [dict get $pins Q]]
        if {$chain ne "NULL"} {
            foreach iterm [$chain getITerms] {
                if {[$iterm getInst] eq $spare} continue
                $iterm disconnect
                $iterm connect $net
            }
            $q_pin disconnect
            odb::dbNet_destroy $chain
        }
        $q_pin connect $net
        lappend used [list [$spare getName] [[$spare getMaster] getName] "register $name" [lrange $master 1 end]]
        continue
    }
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
    }
    dict for {pin signal} $pins {
        set iterm [$spare findITerm $pin]
        if {[dict exists $constants $signal]} {
            lappend to_tie [list $iterm [dict get $constants $signal]]
        } else {
            $iterm connect [signal_net $signal]
        }
    }
    lappend used [list [$spare getName] $master $name]
}

# Hang the loads of constant signals on tie nets
dict for {signal value} $constants {
    if {![dict exists $signal_nets $signal]} continue
    set net [$block findNet [dict get $signal_nets $signal]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            lappend to_tie [list $iterm $value]
        }
    }
}

# Tie the freed inputs
# Each goes to the nearest spare tie net with room, of the level it needs or of either level where any serves.
# Cells left without a load by the change have their inputs tied too, so that they draw no switching power.
set start_loads {}
set start_drivers {}
dict for {name pins} $start_nets {
    dict set start_loads $name [llength $pins]
    foreach pin $pins { dict lappend start_drivers [join $pin /] $name }
}
set unloaded {}
for {set round 0} {$round < 8} {incr round} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [string match spare_* [$inst getName]]} continue
        if {[dict exists $unloaded [$inst getName]] || [string match *tie* [$master getName]]} continue
        set outputs [output_iterms $inst]
        if {[llength $outputs] == 0} continue
        set loaded 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
        }
        if {$loaded || [$inst getName] in $patch_dead} continue
        # An output that the change took off its net counts by the net that it drove in the start.
        set was_loaded 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set names [list [$net getName]]
            } else {
                set key "[$inst getName]/[[$iterm getMTerm] getName]"
                set names [expr {[dict exists $start_drivers $key] ? [dict get $start_drivers $key] : {}}]
            }
            foreach name $names {
                if {[dict exists $start_loads $name] && [dict get $start_loads $name] > 1} { set was_loaded 1 }
            }
        }
        if {!$was_loaded} continue
        dict set unloaded [$inst getName] 1
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            if {[$iterm isInputSignal]} { lappend to_tie $iterm }
            $iterm disconnect
        }
        incr found
    }
    if {$found == 0} break
}
set tied 0
foreach entry $to_tie {
    lassign $entry iterm level
    set point [inst_point [$iterm getInst]]
    set best ""
    dict for {name tie_level} $tie_nets {
        if {$level ne "" && $level ne $tie_level} continue
        set net [$block findNet $name]
        if {[llength [$net getITerms]] > $max_fanout} continue
        set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        set cost [distance [inst_point [$driver getInst]] $point]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {$best eq ""} { error "eco_spares: no spare tie net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [lindex $best 1]
    incr tied
}
puts "flow: [llength $used] spares wired, $tied inputs tied, [dict size $unloaded] cells left without a load"

# Split changed nets over the fanout limit with spare buffers
# Loads are taken in runs by place, each behind the free spare buffer nearest their middle.
set splits 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -command {apply {{a b} { expr {[lindex [inst_point [$a getInst]] 0] - [lindex [inst_point [$b getInst]] 0]} }}} $loads]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set aim [median_point [lmap iterm $members { inst_point [$iterm getInst] }]]
        set best ""
        foreach master {sg13g2_buf_4 sg13g2_buf_2} {
            if {![dict exists $free $master]} continue
            foreach spare [dict get $free $master] {
                set cost [distance [inst_point $spare] $aim]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spare $master] }
            }
        }
        if {$best eq ""} { error "eco_spares: no free spare buffer is left to split $name" }
        lassign $best - spare master
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
        set branch [odb::dbNet_create $block "${eco_name}_split_$splits"]
        $spare setDoNotTouch 0
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect $net
        [$spare findITerm X] connect $branch
        foreach iterm $members {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $branch
        }
        lappend used [list [$spare getName] $master "split of $name"]
        incr splits
    }
}
puts "flow: $splits spare buffers split changed nets over a fanout of $max_fanout"

# Buffer long nets behind spare gates and flip-flops
# Spare cells are of the smallest drive, so a net of over 150 um behind one takes a free spare buffer that stands
# within 30 um of the cell, normally in its own island.
set dbu [$block getDbUnitsPerMicron]
set buffer_span 150.0
set buffer_reach 30.0
set buffered 0
foreach entry $used {
    lassign $entry spare_name master
    if {[string match sg13g2_buf* $master]} continue
    set driver [$block findInst $spare_name]
    set net [[lindex [output_iterms $driver] 0] getNet]
    if {$net eq "NULL"} continue
    set points [lmap iterm [$net getITerms] { inst_point [$iterm getInst] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $buffer_span} continue
    set best ""
    foreach buffer_master {sg13g2_buf_4 sg13g2_buf_2} {
        if {![dict exists $free $buffer_master]} continue
        foreach spare [dict get $free $buffer_master] {
            set reach [expr {[distance [inst_point $spare] [inst_point $driver]] / double($dbu)}]
            if {$reach <= $buffer_reach && ($best eq "" || $reach < [lindex $best 0])} { set best [list $reach $spare $buffer_master] }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} continue
    lassign $best - spare buffer_master
    dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $spare]
    set stub [odb::dbNet_create $block "${eco_name}_buffered_$buffered"]
    set driver_pin [lindex [output_iterms $driver] 0]
    $driver_pin disconnect
    $driver_pin connect $stub
    $spare setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $stub
    [$spare findITerm X] connect $net

    # Keep a register's name on its own output net
    # Sign-off's crossing check reads a register by its instance or its output net, and a spare flip-flop's
    # instance carries the spare's name.
    if {[[$driver getMaster] isSequential]} {
        set name [$net getName]
        $net rename "${eco_name}_buffered_${buffered}_loads"
        $stub rename $name
    }
    lappend used [list [$spare getName] $buffer_master "buffer of $spare_name, [format %.0f $span] um"]
    incr buffered
}
puts "flow: $buffered long nets behind spare gates buffered with spare buffers"

# Hold the used spare gates again
foreach entry $used {
    set inst [$block findInst [lindex $entry 0]]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# Drop nets that the change left empty
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Take the wires off every net whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: [dict size $touched] nets touched"

# Route what changed
global_route -end_incremental
puts "flow: global routes done"
detailed_route -output_drc $::output/9_route_drc.rpt
puts "flow: detailed routes done"

# Count the cells against the start
# Every cell must stand where it stood, with its master, so that the change lies in the metal and via layers.
set added 0
set moved 0
set resized 0
set present 0
foreach inst [$block getInsts] {
    set name [$inst getName]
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
puts "flow: $added cells added, $removed removed, $resized resized, $moved moved"
if {$added || $removed || $resized || $moved} { error "eco_spares: the change is not metal-only" }

# Write the figures and the final views
set figures [open $::env(FLOW_REPORTS)/eco_cells.rpt w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved"
puts $figures "spares_used [llength $used]"
puts $figures "cells_unloaded [expr {[llength $patch_dead] + [dict size $unloaded]}]"
puts $figures "nets_touched [dict size $touched]"
close $figures
set report [open $::env(FLOW_REPORTS)/eco_spares.rpt w]
puts $report "# spare master function"
foreach entry $used { puts $report $entry }
puts $report "# cells left without a function, inputs tied"
foreach name $patch_dead { puts $report "$name dead in the patch" }
foreach name [dict keys $unloaded] { puts $report "$name left without a load" }
puts $report "# registers on spare flip-flops: spare register clock"
foreach entry $used {
    lassign $entry spare master function clock
    if {[string match "register *" $function]} { puts $report "$spare [plain_name [lindex $function 1]] [join $clock]" }
}
puts $report "# nets touched"
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report
file mkdir $::env(FLOW_FINAL)
write_def $::env(FLOW_FINAL)/match_finder.def
write_db $::env(FLOW_FINAL)/match_finder.odb
write_verilog $::env(FLOW_FINAL)/match_finder.v
puts "flow: final views in $::env(FLOW_FINAL)"
