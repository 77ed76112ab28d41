# Floorplan and scan check

foreach name {CHECK_DEF CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: FAIL cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
        exit 2
    }
}
source $::env(CHECK_SETTINGS)

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "check_floorplan: pass $name ($detail)"
    } else {
        puts "check_floorplan: FAIL $name ($detail)"
        incr ::failures
    }
}
proc plain_name {name} { string map {\\ ""} $name }

# Read the layout
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_def $::env(CHECK_DEF)
} message]} {
    puts "check_floorplan: FAIL cannot read the layout: $message"
    exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
puts "check_floorplan: $::env(CHECK_DEF) against $::env(CHECK_SETTINGS)"

# Die and utilization
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE" || [string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend cells $inst
    }
}
set macro_area [tcl::mathop::+ {*}[lmap inst $macros { expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]} }]]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
check die_area [expr {$die_width * $die_height <= $max_die_area}] [format "%.3f mm2" [expr {$die_width * $die_height / 1e6}]]
check utilization [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $max_placed_utilization}] \
    [format "%.1f%% of the core, from %.0f%% at the start" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# Macro rows and orientations
set rows {}
foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient] $name]
    if {[regexp $hash_pattern $name -> bank]} {
        dict lappend rows [expr {$bank < 4 ? "north_hash" : "south_hash"}] [linsert $entry 0 $bank]
    } elseif {[regexp $window_pattern $name -> bank part]} {
        dict lappend rows [expr {$bank == 0 ? "north_window" : "south_window"}] [linsert $entry 0 $part]
    } else {
        check macro_name 0 "$name is neither a hash bank nor a window bank"
    }
}
set expected {north_hash {R0 {0 1 2 3}} north_window {R0 {data_lo check data_hi}}
              south_window {MX {data_lo check data_hi}} south_hash {MX {4 5 6 7}}}
set bottoms {}
set tops {}
dict for {row want} $expected {
    lassign $want orientation order
    if {![dict exists $rows $row]} { check macro_row 0 "$row is empty"; continue }
    set members [lsort -real -index 1 [dict get $rows $row]]
    check macro_order [expr {[lmap member $members { lindex $member 0 }] eq $order}] "$row west to east: [lmap member $members { lindex $member 0 }]"
    check macro_orientation [expr {[lsort -unique [lmap member $members { lindex $member 5 }]] eq $orientation}] "$row in $orientation"
    check macro_row_line [expr {[llength [lsort -unique [lmap member $members { lindex $member 2 }]]] == 1}] "$row on one line"
    set gaps [lmap left [lrange $members 0 end-1] right [lrange $members 1 end] { expr {[lindex $right 1] - [lindex $left 3]} }]
    check macro_gap [expr {[tcl::mathfunc::min {*}$gaps] >= $macro_gap - 0.01}] [format "%s gaps of %.2f um or more" $row [tcl::mathfunc::min {*}$gaps]]
    check macro_east [expr {abs([microns [$core xMax]] - [lindex $members end 3]) < 1.0}] "$row pushed to the east edge"
    dict set bottoms $row [lindex $members 0 2]
    dict set tops $row [lindex $members 0 4]
    dict set wests $row [lindex $members 0 1]
}
if {[dict size $bottoms] == 4} {
    set channels [list [expr {[dict get $bottoms north_hash] - [dict get $tops north_window]}] \
                       [expr {[dict get $bottoms north_window] - [dict get $tops south_window]}] \
                       [expr {[dict get $bottoms south_window] - [dict get $tops south_hash]}]]
    check channel_width [expr {[tcl::mathfunc::min {*}$channels] >= $min_channel}] [format "north %.1f, search %.1f, south %.1f um" {*}$channels]
    set unit [expr {[tcl::mathop::+ {*}$channels] / [tcl::mathop::+ {*}$channel_shares]}]
    check channel_shares [expr {[tcl::mathfunc::max {*}[lmap width $channels share $channel_shares { expr {abs($width - $share * $unit)} }]] < 4.0}] "shares $channel_shares"
    set west_strip [expr {[dict get $wests north_hash] - [microns [$core xMin]]}]
    puts [format "check_floorplan: figure west_strip %.1f um" $west_strip]
    set ratio [expr {$die_width / $die_height}]
    check aspect_ratio [expr {abs($ratio - $aspect_ratio) < 0.001}] [format "%.4f:1" $ratio]
}

# Keep-outs around macros
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]; set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]; set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
    }
}
check macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Capture registers at their macros
# Read data is followed through buffers that repair put in, up to the first register.
set captures 0
set far 0
set farthest 0.0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] -> pin_x pin_y
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![$load isInputSignal]} continue
                set master [$inst getMaster]
                if {[regexp {^sg13g2_s?df} [$master getName]] && [[$load getMTerm] getName] eq "D"} {
                    lassign [$load getAvgXY] -> x y
                    set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
                    incr captures
                    if {$distance > $capture_reach} { incr far }
                    set farthest [expr {max($farthest, $distance)}]
                } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                    foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
                }
            }
        }
    }
}
check capture_reach [expr {$captures > 0 && $far == 0}] \
    [format "%d capture registers, %d beyond %.0f um of their macro pins, farthest %.1f um" $captures $far $capture_reach $farthest]

# Pins by edge
proc pin_sides {patterns} {
    set sides {}
    foreach bterm [$::block getBTerms] {
        set name [plain_name [$bterm getName]]
        set hit 0
        foreach pattern $patterns { if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set hit 1 } }
        if {!$hit} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMin] <= 0} { set side west } elseif {[$box xMax] >= [$::die xMax]} { set side east } \
        elseif {[$box yMin] <= 0} { set side south } elseif {[$box yMax] >= [$::die yMax]} { set side north } else { set side inside }
        lappend sides [list $name $side $x $y [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
    }
    return $sides
}
foreach {interface side patterns} [list stream west $west_pins token east $east_pins apb_scan_reset south $south_pins] {
    set pins [pin_sides $patterns]
    set wrong [lmap pin $pins { if {[lindex $pin 1] ne $side} { lindex $pin 0 } else continue }]
    check pin_side [expr {[llength $pins] > 0 && [llength $wrong] == 0}] "$interface: [llength $pins] pins, [llength $wrong] off the $side edge [lrange $wrong 0 4]"
    set layers [lsort -unique [lmap pin $pins { lindex $pin 4 }]]
    check pin_layer [expr {[llength [lmap layer $layers { if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} continue; set layer }]] == 0}] "$interface on $layers"
    if {$interface eq "token" && [dict size $bottoms] == 4} {
        set outside [lmap pin $pins { if {[lindex $pin 3] > [dict get $tops south_window] && [lindex $pin 3] < [dict get $bottoms north_window]} continue; lindex $pin 0 }]
        check pin_span [expr {[llength $outside] == 0}] "token pins within the search channel, [llength $outside] outside"
    }
    if {$interface eq "apb_scan_reset" && [dict size $bottoms] == 4} {
        set outside [lmap pin $pins { if {[lindex $pin 2] < [dict get $wests north_hash]} continue; lindex $pin 0 }]
        check pin_span [expr {[llength $outside] == 0}] "south pins within the west strip, [llength $outside] outside"
    }
}

# Routing and grid layers
set allowed_signal {Metal1 Metal2 Metal3 Metal4 Metal5}
check routing_layers [expr {$min_signal_layer in $allowed_signal && $max_signal_layer in $allowed_signal}] "signals on $min_signal_layer to $max_signal_layer"
set grid_layers_found {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend grid_layers_found [[$box getTechLayer] getName] }
        }
    }
}
set grid_layers_found [lsort -unique $grid_layers_found]
check grid_layers [expr {"TopMetal2" ni $grid_layers_found && [llength $grid_layers_found] > 0}] "grid on $grid_layers_found"

# Scan chains
proc clock_root {net} {
    if {[dict exists $::roots [$net getName]]} { return [dict get $::roots [$net getName]] }
    set root ""
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set root [plain_name [$bterm getName]] } }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} { set root "unknown"; continue }
        set root [clock_root [[$driver findITerm $input] getNet]]
    }
    dict set ::roots [$net getName] $root
    return $root
}
# Find the next stage of a chain behind a net, through the buffers that placement put in.
proc next_stage {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return [list flop $inst] }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv|and2)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [plain_name [$bterm getName]]]} { return [list port [plain_name [$bterm getName]]] }
        }
    }
    return {none {}}
}

set roots {}
set chained {}
set lengths {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [plain_name [$bterm getName]] -> index]} continue
    set domains {}
    set length 0
    set last ""
    lassign [next_stage [$bterm getNet]] kind found
    while {$kind eq "flop" && ![dict exists $chained [$found getName]]} {
        dict set chained [$found getName] $index
        lappend domains [clock_root [[$found findITerm CLK] getNet]]
        incr length
        set last [plain_name [$found getName]]
        lassign [next_stage [[$found findITerm Q] getNet]] kind found
    }
    set domain [lsort -unique $domains]
    check chain_domain [expr {[llength $domain] == 1}] "chain $index: $length flip-flops clocked by $domain"
    check chain_end [expr {$kind eq "port" && $found eq "scan_out\[$index\]" && ![string match $sync_first_stage $last]}] \
        "chain $index ends on $last into $found"
    if {[llength $domain] == 1} {
        check chain_plan [expr {[dict exists $scan_chains $domain] && $index in [dict get $scan_chains $domain]}] "chain $index in the $domain set"
        dict lappend lengths $domain $length
        incr chains
    }
}
set planned [llength [concat {*}[dict values $scan_chains]]]
check chain_count [expr {$chains == $planned}] "$chains chains of one clock each, $planned planned"
dict for {domain list} $lengths {
    check chain_balance [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] <= 1}] "$domain chains of [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
}
set unchained 0
foreach inst $cells { if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained } }
check chain_cover [expr {$unchained == 0}] "$unchained scan flip-flops outside every chain"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
