# Match finder global placement

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Keep the clock gates as instantiated
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "flow: [llength $clock_gates] clock gates kept"

# Hold the cells of the known change sites
set site_cells [get_cells $eco_site_cells]
set_dont_touch $site_cells
puts "flow: [llength $site_cells] cells of the change sites held"

# Pull the capture registers to their macros
# A register that takes a macro output on its D pin is put in front of that pin, just outside the halo, and held
# there while the rest is placed. The read data has 0.45 ns for wire and skew, which a placer that sees only
# the net weights does not keep to.
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] { if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] } }
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set pulled {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing_south [expr {[$macro getOrient] eq "R0"}]

    # Collect the registers in pin order
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] -> pin_x
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} continue
            lappend registers [list $pin_x $inst]
        }
    }

    # Fill the rows in front of the pins, nearest row first
    set free {}
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set want [expr {$pin_x - $width / 2}]
        set best ""
        for {set tier 0} {$tier < $capture_rows} {incr tier} {
            set start [expr {[dict exists $free $tier] ? max($want, [dict get $free $tier]) : $want}]
            if {$best eq "" || $start - $want < [lindex $best 1] - $want} { set best [list $tier $start] }
        }
        lassign $best tier start
        set x [expr {[$core xMin] + (($start - [$core xMin]) / $site_width) * $site_width}]
        if {$x < $start} { incr x $site_width }
        dict set free $tier [expr {$x + $width}]
        if {$facing_south} {
            set row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1 - $tier}]
        } else {
            set row [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height + $tier}]
        }
        $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend pulled $inst
    }
}
puts "flow: [llength $pulled] capture registers held in front of their macros"

# Place cells, clock gates among them
global_placement -timing_driven -density $place_density
foreach inst $pulled { $inst setPlacementStatus PLACED }
puts "flow: global placement done"

save_stage 4_global_place
