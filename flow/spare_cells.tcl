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

# Lay out one island
# The cells go into two abutting rows, the flip-flop first, split where the first row holds half the width.
set island_cells {}
set island_width 0
foreach {master count} $spare_island {
    for {set k 0} {$k < $count} {incr k} {
        lappend island_cells [list $master $k]
        incr island_width [[$db findMaster $master] getWidth]
    }
}
set tie_pins 0
foreach {master count} $spare_island {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCE SCD}} {
            incr tie_pins $count
        }
    }
}
set tie_cells [expr {($tie_pins - 1) / $spare_tie_fanout}]
incr island_width [expr {$tie_cells * [[$db findMaster sg13g2_tielo] getWidth] + [[$db findMaster sg13g2_tiehi] getWidth]}]
set half_width [expr {(($island_width / 2 + $site_width - 1) / $site_width + 12) * $site_width}]
puts "flow: an island holds [llength $island_cells] cells and [expr {$tie_cells + 1}] tie cells for $tie_pins inputs, [microns $half_width] um a row"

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
    lassign $rule kind pattern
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
    lappend targets [list $spot [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Share the other islands by density
set remaining [expr {$spare_islands - [llength $targets]}]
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
        lappend targets [list "density [join $key ,]" [expr {$center_x + $offset}] $center_y]
    }
}
puts "flow: [llength $targets] island sites, [llength [dict keys $spare_spots]] at known change sites"

# Find free room for an island nearest its site
# Two abutting row levels must hold half the island each, clear of macros, blockages and earlier islands.
proc find_room {x y} {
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
                if {$x1 - $x0 < $::half_width} continue
                set want [expr {min(max($x - $::half_width / 2, $x0), $x1 - $::half_width)}]
                set want [expr {$x0 + (($want - $x0) / $::site_width) * $::site_width}]
                for {set step 0} {$step < 2000} {incr step} {
                    set found ""
                    foreach sign {1 -1} {
                        set left [expr {$want + $sign * $step * $::site_width}]
                        if {$left < $x0 || $left + $::half_width > $x1} continue
                        set box [list $left $low_y [expr {$left + $::half_width}] [expr {$high_y + $::row_height}]]
                        if {![overlaps $box $::blocked]} {
                            set found [list $left $box [lindex $low 2] [lindex $high 2]]
                            break
                        }
                    }
                    if {$found ne ""} break
                }
                if {$found eq ""} continue
                lassign $found left box
                set cost [expr {$dy + abs($left + $::half_width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [concat $cost $found] }
            }
        }
    }
    if {$best eq ""} { error "spare_cells: no room for an island near [microns $x] [microns $y] um" }
    return [lrange $best 1 end]
}

# Pick each island's clock
# The flip-flop joins the clock of the most registers within the bin around it.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { lappend registers [list {*}[$inst getLocation] [$net getName]] }
}
proc island_clock {x y} {
    set counts {clk 0 pclk 0}
    foreach register $::registers {
        lassign $register fx fy clock
        if {abs($fx - $x) <= $::bin / 2 && abs($fy - $y) <= $::bin / 2 && [dict exists $counts $clock]} { dict incr counts $clock }
    }
    return [expr {[dict get $counts pclk] > [dict get $counts clk] ? "pclk" : "clk"}]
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
puts $report "island site x_um y_um clock"
set counts {}
set island 0
foreach target $targets {
    lassign $target spot x y
    lassign [find_room $x $y] left box low_orient high_orient
    lappend blocked $box
    lassign $box - low_y
    set prefix [format "spare_%02d" $island]
    set clock [island_clock [expr {$left + $half_width / 2}] $low_y]

    # Place the cells, filling the lower row first
    set row_x $left
    set row_y $low_y
    set orient $low_orient
    set placed {}
    set cells $island_cells
    for {set k 0} {$k < $tie_cells} {incr k} { lappend cells [list sg13g2_tielo $k] }
    lappend cells [list sg13g2_tiehi 0]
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
    # The tie-high cell holds the flip-flop's reset off and takes gate inputs up to the fanout limit, and the
    # tie-low cells take the rest.
    set high_net [new_net ${prefix}_tie_high]
    [[dict get $placed tiehi 0] findITerm L_HI] connect $high_net
    set low_nets {}
    for {set k 0} {$k < $tie_cells} {incr k} {
        set net [new_net ${prefix}_tie_low_$k]
        [[dict get $placed tielo $k] findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_loads 0
    set low_loads 0
    foreach pass {flops gates} {
        dict for {short insts} $placed {
            if {[string match tie* $short]} continue
            dict for {k inst} $insts {
                set sequential [[$inst getMaster] isSequential]
                if {$sequential != ($pass eq "flops")} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch -- [[$iterm getMTerm] getName] {
                        CLK { $iterm connect [[$block findBTerm $clock] getNet] }
                        SCE { $iterm connect $scan_enable }
                        SCD { }
                        RESET_B {
                            $iterm connect $high_net
                            incr high_loads
                        }
                        default {
                            if {$high_loads < $spare_tie_fanout} {
                                $iterm connect $high_net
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
    puts $report [format "%s %s %.2f %.2f %s" $prefix [string map {" " _} $spot] [microns $left] [microns $low_y] $clock]
    incr island
}
puts $report "total [tcl::mathop::+ {*}[dict values $counts]]"
dict for {master count} $counts { puts $report "$master $count" }
close $report
puts "flow: $island islands of spare cells, [tcl::mathop::+ {*}[dict values $counts]] cells"

save_stage 4_spare_cells
