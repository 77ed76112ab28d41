# Spare flip-flop moved to another clock leaf

source [file join [file dirname [info script]] .. .. flow load.tcl]

# Take the first gated spare flip-flop and the nearest leaf of the free clk
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set net [[$inst findITerm CLK] getNet]
        if {![string match *_clk [$net getName]] && ![string match *_pclk [$net getName]]} {
            set spare $inst
            break
        }
    }
}
if {$spare eq ""} { error "spare_clock_move: no gated spare flip-flop" }
lassign [$spare getLocation] x y
set best ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
}

# Move its clock pin and write the layout
set pin [$spare findITerm CLK]
set old [$pin getNet]
set new [lindex $best 1]
puts "spare_clock_move: [$spare getName] from [$old getName] to [$new getName]"
$pin disconnect
$pin connect $new
foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $::env(FLOW_OUTPUT)/match_finder.def
