# Spare cells

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] { if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] } }
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set core [$block getCoreArea]

proc plain_name {name} { string map {\\ ""} $name }
proc microns {value} { expr {$value / double($::dbu)} }
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Find the rows and what blocks them
# Rows are cut round the macros, so each level holds one or more segments. Macros are kept clear by their halo
# and by the capture rows that global placement holds in front of them.
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keep_off [expr {round(($macro_halo + $spare_macro_clearance) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_off}] [expr {[$box yMin] - $keep_off}] \
                          [expr {[$box xMax] + $keep_off}] [expr {[$box yMax] + $keep_off}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "flow: [dict size $levels] row levels, [llength $blocked] macro and blockage areas kept clear"

# Lay out the islands
# The cells go into two abutting rows, the flip-flops first and side by side, split where the first row holds half
# the width. An island holds a number of flip-flops and a number of gate mixes; the flip-flop of the mix is
# counted among the first.
set gate_mix {}
foreach {master count} $spare_island {
    if {![[$db findMaster $master] isSequential]} { lappend gate_mix $master $count }
}
set flop_master [lindex [lmap {master count} $spare_island { expr {[[$db findMaster $master] isSequential] ? $master : [continue]} }] 0]
proc island_layout {flops gate_sets} {
    set cells {}
    set width 0
    set widest 0
    set tie_pins 0
    for {set k 0} {$k < $flops} {incr k} { lappend cells [list $::flop_master $k] }
    for {set set 0} {$set < $gate_sets} {incr set} {
        foreach {master count} $::gate_mix {
            for {set k 0} {$k < $count} {incr k} { lappend cells [list $master [expr {$set * $count + $k}]] }
        }
    }
    foreach cell $cells {
        set master [$::db findMaster [lindex $cell 0]]
        incr width [$master getWidth]
        set widest [expr {max($widest, [$master getWidth])}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCE SCD}} {
                incr tie_pins
            }
        }
    }
    # Each tie-high cell holds up to a fanout of flip-flop resets and takes gate inputs in the room left.
    set fanout $::spare_tie_fanout
    set high_cells [expr {($flops + $fanout - 1) / $fanout}]
    set low_cells [expr {max(0, ($tie_pins - $high_cells * $fanout + $fanout - 1) / $fanout)}]
    incr width [expr {$low_cells * [[$::db findMaster sg13g2_tielo] getWidth] + $high_cells * [[$::db findMaster sg13g2_tiehi] getWidth]}]
    # A row may end short of its half by up to the widest cell.
    set half_width [expr {(($width / 2 + $widest + $::site_width - 1) / $::site_width) * $::site_width}]
    set half_width [expr {max($half_width, (($width / 2 + $::site_width - 1) / $::site_width + 12) * $::site_width)}]
    return [list $cells $low_cells $high_cells $half_width]
}
lassign [island_layout 1 1] island_cells low_cells high_cells half_width
puts "flow: an island holds [llength $island_cells] cells and [expr {$low_cells + $high_cells}] tie cells, [microns $half_width] um a row"

# Map the placed cells' density
# Island sites are shared out between bins of standard-cell area by largest remainder.
set bin [expr {round($spare_bin * $dbu)}]
set area {}
set weighted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0) + $cell_area}]
    lassign [expr {[dict exists $weighted $key] ? [dict get $weighted $key] : {0 0}}] sum_x sum_y
    dict set weighted $key [list [expr {$sum_x + $x * $cell_area}] [expr {$sum_y + $y * $cell_area}]]
}
set total_area [tcl::mathop::+ {*}[dict values $area]]

# Place the islands for known change sites first
set targets {}
dict for {spot rule} $spare_spots {
    lassign $rule kind pattern clock flops gate_sets
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {![string match $pattern $name]} continue
        if {$kind eq "register" && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        } elseif {$kind eq "macro" && [[$inst getMaster] isBlock]} {
            # Take the middle of the pin edge, beyond the halo and the capture rows.
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$inst getOrient] eq "R0"} {
                lappend ys [expr {[$box yMin] - $keep_off - 2 * $row_height}]
            } else {
                lappend ys [expr {[$box yMax] + $keep_off}]
            }
        }
    }
    if {[llength $xs] == 0} { error "spare_cells: nothing matches $pattern for the island at $spot" }
    set middle [expr {[llength $xs] / 2}]
    lappend targets [list $spot [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $clock $flops $gate_sets]
}

# Share the other islands by density
set remaining $spare_density_islands
set shares {}
dict for {key bin_area} $area {
    set exact [expr {$remaining * $bin_area / $total_area}]
    lappend shares [list $key [expr {int($exact)}] [expr {$exact - int($exact)}]]
}
set given [tcl::mathop::+ 0 {*}[lmap share $shares { lindex $share 1 }]]
set shares [lsort -real -decreasing -index 2 $shares]
for {set k 0} {$k < $remaining - $given} {incr k} { lset shares $k 1 [expr {[lindex $shares $k 1] + 1}] }
foreach share [lsort -index 0 $shares] {
    lassign $share key count
    if {$count == 0} continue
    lassign [dict get $weighted $key] sum_x sum_y
    set bin_area [dict get $area $key]
    set center_x [expr {round($sum_x / $bin_area)}]
    set center_y [expr {round($sum_y / $bin_area)}]
    for {set k 0} {$k < $count} {incr k} {
        set offset [expr {round(($k - ($count - 1) / 2.0) * $bin / $count)}]
        lappend targets [list "density [join $key ,]" [expr {$center_x + $offset}] $center_y gated 1 1]
    }
}
puts "flow: [llength $targets] island sites, [llength [dict keys $spare_spots]] at known change sites"

# Find free room for an island nearest its site
# Two abutting row levels must hold half the island each, clear of macros, blockages and earlier islands.
proc find_room {x y half_width} {
    set best ""
    foreach low_y [lsort -integer [dict keys $::levels]] {
        set high_y [expr {$low_y + $::row_height}]
        if {![dict exists $::levels $high_y]} continue
        set dy [expr {abs($high_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach low [dict get $::levels $low_y] {
            foreach high [dict get $::levels $high_y] {
                set x0 [expr {max([lindex $low 0], [lindex $high 0])}]
                set x1 [expr {min([lindex $low 1], [lindex $high 1])}]
                if {$x1 - $x0 < $half_width} continue
                set want [expr {min(max($x - $half_width / 2, $x0), $x1 - $half_width)}]
                set want [expr {$x0 + (($want - $x0) / $::site_width) * $::site_width}]
                for {set step 0} {$step < 2000} {incr step} {
                    set found ""
                    foreach sign {1 -1} {
                        set left [expr {$want + $sign * $step * $::site_width}]
                        if {$left < $x0 || $left + $half_width > $x1} continue
                        set box [list $left $low_y [expr {$left + $half_width}] [expr {$high_y + $::row_height}]]
                        if {![overlaps $box $::blocked]} {
                            set found [list $left $box [lindex $low 2] [lindex $high 2]]
                            break
                        }
                    }
                    if {$found ne ""} break
                }
                if {$found eq ""} continue
                lassign $found left box
                set cost [expr {$dy + abs($left + $half_width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [concat $cost $found] }
            }
        }
    }
    if {$best eq ""} { error "spare_cells: no room for an island near [microns $x] [microns $y] um" }
    return [lrange $best 1 end]
}

# Pick each island's clock
# A gated island's flip-flops join the clock gate that clocks the most registers within reach of the island, or
# the nearest gated register's gate where none is in reach. Gates that open in idle are passed over.
proc gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [plain_name [[$iterm getInst] getName]] }
    }
    return ""
}
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getName] in {clk pclk}} continue
    set gate [gate_driver $net]
    set idle 0
    foreach pattern $spare_idle_gates { if {[string match $pattern $gate]} { set idle 1 } }
    if {!$idle} { lappend registers [list {*}[$inst getLocation] [$net getName]] }
}
set reach [expr {round($spare_gate_reach * $dbu)}]
proc island_clock {rule x y} {
    if {$rule ne "gated"} { return $rule }
    set counts {}
    set nearest ""
    foreach register $::registers {
        lassign $register fx fy net
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d <= $::reach} { dict incr counts $net }
        if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $net] }
    }
    if {[dict size $counts]} { return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0] }
    return [lindex $nearest 1]
}

# Make a net of a given name
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Build the islands
# Every input is tied, outputs stay open, and the gates are held against repair and removal. The flip-flops
# stay free, because the tree builder stops on a held sink. Each flip-flop is clocked, takes the scan enable and
# will be stitched into a chain by location, with its reset held off by a tie-high cell and its data tied low.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(FLOW_REPORTS)/spare_cells.rpt w]
puts $report "island site x_um y_um clock flip_flops"
set counts {}
set island 0
foreach target $targets {
    lassign $target spot x y clock_rule flops gate_sets
    lassign [island_layout $flops $gate_sets] island_cells low_cells high_cells half_width
    lassign [find_room $x $y $half_width] left box low_orient high_orient
    lappend blocked $box
    lassign $box - low_y
    set prefix [format "spare_%02d" $island]
    set clock [island_clock $clock_rule [expr {$left + $half_width / 2}] $low_y]

    # Place the cells, filling the lower row first
    set row_x $left
    set row_y $low_y
    set orient $low_orient
    set placed {}
    set cells $island_cells
    for {set k 0} {$k < $low_cells} {incr k} { lappend cells [list sg13g2_tielo $k] }
    for {set k 0} {$k < $high_cells} {incr k} { lappend cells [list sg13g2_tiehi $k] }
    foreach cell $cells {
        lassign $cell master_name k
        set master [$db findMaster $master_name]
        set short [string map {sg13g2_ ""} $master_name]
        if {$row_x + [$master getWidth] > $left + $half_width} {
            if {$row_y != $low_y} { error "spare_cells: island $island does not fit in two rows" }
            set row_x $left
            set row_y [expr {$low_y + $row_height}]
            set orient $high_orient
        }
        set inst [odb::dbInst_create $block $master ${prefix}_${short}_$k]
        $inst setOrient $orient
        $inst setLocation $row_x $row_y
        $inst setPlacementStatus FIRM
        incr row_x [$master getWidth]
        dict set placed $short $k $inst
        dict incr counts $master_name
    }

    # Tie the inputs
    # The tie-high cells hold the flip-flops' resets off and take gate inputs up to the fanout limit, and the
    # tie-low cells take the rest.
    set high_nets {}
    for {set k 0} {$k < $high_cells} {incr k} {
        set net [new_net ${prefix}_tie_high[expr {$k ? "_$k" : ""}]]
        [[dict get $placed tiehi $k] findITerm L_HI] connect $net
        lappend high_nets $net
    }
    set low_nets {}
    for {set k 0} {$k < $low_cells} {incr k} {
        set net [new_net ${prefix}_tie_low_$k]
        [[dict get $placed tielo $k] findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_loads 0
    set low_loads 0
    foreach pass {resets flops gates} {
        dict for {short insts} $placed {
            if {[string match tie* $short]} continue
            dict for {k inst} $insts {
                set sequential [[$inst getMaster] isSequential]
                if {$sequential != ($pass ne "gates")} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {($pass eq "resets") != ($pin eq "RESET_B")} continue
                    switch -- $pin {
                        CLK { $iterm connect [$block findNet $clock] }
                        SCE { $iterm connect $scan_enable }
                        SCD { }
                        default {
                            if {$high_loads < $spare_tie_fanout * $high_cells} {
                                $iterm connect [lindex $high_nets [expr {$high_loads / $spare_tie_fanout}]]
                                incr high_loads
                            } else {
                                $iterm connect [lindex $low_nets [expr {$low_loads / $spare_tie_fanout}]]
                                incr low_loads
                            }
                        }
                    }
                }
                if {!$sequential} { $inst setDoNotTouch 1 }
            }
        }
    }
    foreach tie [concat [dict values [dict get $placed tielo]] [dict values [dict get $placed tiehi]]] {
        $tie setDoNotTouch 1
    }
    puts $report [format "%s %s %.2f %.2f %s %d" $prefix [string map {" " _} $spot] [microns $left] [microns $low_y] $clock $flops]
    incr island
}
puts $report "total [tcl::mathop::+ {*}[dict values $counts]]"
dict for {master count} $counts { puts $report "$master $count" }
close $report
puts "flow: $island islands of spare cells, [tcl::mathop::+ {*}[dict values $counts]] cells"

save_stage 4_spare_cells
