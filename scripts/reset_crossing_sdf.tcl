# Delays of the routed layout for the reset crossing test

foreach name {CHECK_DB CHECK_SDC CHECK_CORNER CHECK_OUTPUT CHECK_PULSE_PERCENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "reset_crossing_sdf: FAIL $name is not set"
        exit 2
    }
}
foreach name {CHECK_DB CHECK_SDC} {
    if {![file readable $::env($name)]} {
        puts "reset_crossing_sdf: FAIL cannot read $::env($name)"
        exit 2
    }
}
set corner_name $::env(CHECK_CORNER)
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $::env(CHECK_OUTPUT)

# Read the layout at one corner
if {![dict exists $corners $corner_name] || ![dict exists $capacitance_scales $corner_name]} {
    puts "reset_crossing_sdf: FAIL no corner $corner_name in the flow settings"
    exit 2
}
lassign [dict get $corners $corner_name] cell_corner macro_corner
read_db $::env(CHECK_DB)
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
set block [ord::get_db_block]
puts "reset_crossing_sdf: $corner_name corner, [llength [$block getInsts]] instances in $::env(CHECK_DB)"

# Extract the routed wires and scale them to the corner
set capacitance_scale [dict get $capacitance_scales $corner_name]
set nominal_spef [file join $::env(CHECK_OUTPUT) ${corner_name}_nominal.spef]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $nominal_spef
set stream [open $nominal_spef]
set text [read $stream]
close $stream
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" scaled_text]} {
    puts "reset_crossing_sdf: FAIL the SPEF has no capacitance unit of 1 pF"
    exit 2
}
unset text
set spef [file join $::env(CHECK_OUTPUT) $corner_name.spef]
set stream [open $spef w]
puts -nonewline $stream $scaled_text
close $stream
unset scaled_text
file delete $nominal_spef
read_spef $spef
puts "reset_crossing_sdf: parasitics from $platform/IHP_rcx_patterns.rules, capacitance scaled by $capacitance_scale"

# Time the propagated clocks without derates
# The simulator takes the delays as they are, so the margin for variation is left out of them.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_delay 0.0 -clock clk [get_ports rst_n]
set sta_preset_clear_arcs_enabled 1

# Write the delays
set sdf [file join $::env(CHECK_OUTPUT) match_finder_$corner_name.sdf]
write_sdf -digits 4 $sdf

# Drop the checks of the scan data inputs
# scan_en is low in function, but a flip-flop's scan data input is the next one's output in the chain, and its
# checks would report every reset of that neighbour near a clock edge. The cell models keep limits of 0 there.
set stream [open $sdf]
set text [read $stream]
close $stream
set dropped [regsub -all {\n\s*\((SETUP|HOLD) \((posedge|negedge) SCD\)[^\n]*} $text "" text]
set stream [open $sdf w]
puts -nonewline $stream $text
close $stream
unset text
if {$dropped == 0} {
    puts "reset_crossing_sdf: FAIL no scan data checks found in $sdf"
    exit 1
}
puts "reset_crossing_sdf: wrote $sdf without $dropped scan data checks"

# Write the pulse limits
# A module path rejects by default any pulse shorter than its delay, and the slow corner's gates are slower than
# most of the differences that a reset leaves between two flip-flops. The limit is set as a share of each path's
# delay for every standard cell type of the design, 0 to let every pulse through and 100 for the default.
set pulse_sdf [file join $::env(CHECK_OUTPUT) match_finder_pulse.sdf]
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { dict set masters [$master getName] 1 }
}
set stream [open $pulse_sdf w]
puts $stream "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[$block getName]\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
foreach master [lsort [dict keys $masters]] {
    puts $stream " (CELL\n  (CELLTYPE \"$master\")\n  (INSTANCE *)\n  (DELAY\n   (PATHPULSEPERCENT ($::env(CHECK_PULSE_PERCENT)) ($::env(CHECK_PULSE_PERCENT)))\n  )\n )"
}
puts $stream ")"
close $stream
puts "reset_crossing_sdf: wrote $pulse_sdf, pulses down to $::env(CHECK_PULSE_PERCENT)% of a path's delay pass, on [dict size $masters] cell types"

# Time rst_n into the registers that it leaves alone
# An offset is the time before a pclk edge at the port at which rst_n falling reaches the register's D pin at
# its clock edge: the latest arrival from rst_n less the clock's insertion delay. Timing runs through the
# clear arcs of the flip-flops, which it leaves out by default.
proc latest_arrival {args} {
    set ends [find_timing_paths -from [get_ports rst_n] {*}$args -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set arrivals {}
    foreach path_end $ends {
        set points [get_property $path_end points]
        dict set arrivals [get_full_name [get_property [lindex $points end] pin]] [get_property [lindex $points end] arrival]
    }
    return $arrivals
}

proc clock_latency {pin_name} {
    set inst [get_full_name [[get_pins $pin_name] instance]]
    return [get_property [get_pins $inst/CLK] arrival_max_rise]
}

# Find where rst_n reaches the pclk halves as data
# Where the link clear is a synchronizer of pclk, rst_n reaches no register that it leaves alone. Its first stage
# takes the reset at an edge or one edge later, and the halves clear two edges after the edge that takes it. The
# stage may go either way where rst_n falling meets its hold and setup limits, which the SDF file holds.
set report [open [file join $::env(CHECK_OUTPUT) reset_paths_$corner_name.txt] w]
set pclk_period [get_property [get_clocks pclk] period]
set sync_pattern u_regs.u_link_clear_pclk.stage1*/D
set sync_pins [get_pins -quiet $sync_pattern]
set sync_arrivals {}
set sync_band {}
if {[llength $sync_pins] == 1} {
    set sync_arrivals [latest_arrival -to $sync_pins]
}
if {[dict size $sync_arrivals] == 1} {
    lassign $sync_arrivals pin arrival
    set offset [expr {$arrival - [clock_latency $pin]}]
    set instance [regsub {/D$} $pin ""]
    set stream [open $sdf]
    set text [read $stream]
    close $stream
    set at [string first "(INSTANCE [regsub -all {[.$\[\]]} $instance {\\&}])" $text]
    set cell [expr {$at < 0 ? "" : [string range $text $at [expr {$at + 4000}]]}]
    unset text
    if {![regexp {\(SETUP \(negedge D\) \(posedge CLK\) \(([-0-9.]+)::} $cell -> setup]
        || ![regexp {\(HOLD \(negedge D\) \(posedge CLK\) \(([-0-9.]+)::} $cell -> hold]} {
        puts "reset_crossing_sdf: FAIL no setup and hold limits of $pin in $sdf"
        exit 1
    }
    set sync_band [list [expr {$offset - $hold}] [expr {$offset + $setup}]]
    puts $report [format "synchronizer %s arrival %.4f offset %.4f hold %.4f setup %.4f" $pin $arrival $offset $hold $setup]
    puts [format "reset_crossing_sdf: rst_n reaches %s %.3f ns before a pclk edge, which takes it from %.3f ns on\
                  and misses it below %.3f ns" [regsub {\$.*} $instance ""] $offset {*}[lreverse $sync_band]]
}

# Time the windows of both groups
# The bench measures the events offsets from the edge at which IRQ_STATUS takes an event and the access offsets
# from the edge at which pready_q takes a completion. Through the synchronizer, each group gets two windows that
# put the clear at that edge, one for a reset that the synchronizer takes at its edge and one for a reset taken
# an edge later. The other outcome of the second window clears an edge earlier, where destination_event takes
# the event or access_done the completion.
set cleared_at_once 0
foreach {group patterns} {
    events {u_regs.irq_status*/D u_regs.irq_q*/D}
    access {u_regs.pready_q*/D u_regs.access_pending*/D}
} {
    set endpoints [get_pins $patterns]
    set arrivals [latest_arrival -to $endpoints]
    if {[dict size $arrivals] == [llength $endpoints]} {
        set offsets {}
        dict for {pin arrival} $arrivals {
            set offset [expr {$arrival - [clock_latency $pin]}]
            lappend offsets $offset
            puts $report [format "%s %s arrival %.4f offset %.4f" $group $pin $arrival $offset]
        }
        set offsets [lsort -real $offsets]
        puts [format "reset_crossing_sdf: window %s %.3f %.3f ns before the pclk edge, %d pins" \
                  $group [lindex $offsets 0] [lindex $offsets end] [llength $offsets]]
        incr cleared_at_once
    } elseif {[dict size $arrivals] == 0 && [llength $sync_band] == 2} {
        foreach {edges outcome} {2 "taken at its edge" 3 "taken one edge later"} {
            lassign $sync_band first last
            set first [expr {$first + $edges * $pclk_period}]
            set last [expr {$last + $edges * $pclk_period}]
            puts $report [format "%s window %.4f %.4f, synchronizer %s" $group $first $last $outcome]
            puts [format "reset_crossing_sdf: window %s %.3f %.3f ns before the pclk edge, synchronizer %s" \
                      $group $first $last $outcome]
        }
    } else {
        puts "reset_crossing_sdf: FAIL rst_n reaches [dict size $arrivals] of the [llength $endpoints] pins $patterns,\
              and [dict size $sync_arrivals] pins $sync_pattern"
        exit 1
    }
}

# Report how far apart each pair of cleared flip-flops lets go
# Where a gate combines the two, as the event bits' synchronizer and request_seen or the access crossing's done
# and access_issued, the difference reaches every register behind that gate as a pulse. A layout that clears
# them only at a pclk edge has no such pairs.
set pairs {}
if {$cleared_at_once} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pairs "event $bit" "u_regs.u_event_handshake.g_bit\\\[$bit\\\].u_request_sync.stage2*/Q" \
            "u_regs.u_event_handshake.request_seen\\\[$bit\\\]*/Q"
    }
    lappend pairs access {u_regs.u_access_handshake.done*/Q} {u_regs.access_issued*/Q}
}
foreach {name first second} $pairs {
    set first_arrivals [latest_arrival -through [get_pins $first]]
    set second_arrivals [latest_arrival -through [get_pins $second]]
    set registers {}
    set gaps {}
    foreach pin [lsort [dict keys $first_arrivals]] {
        if {![dict exists $second_arrivals $pin] || ![string match "u_regs.*" $pin]} continue
        set apart [expr {abs([dict get $first_arrivals $pin] - [dict get $second_arrivals $pin])}]
        set offset [expr {min([dict get $first_arrivals $pin], [dict get $second_arrivals $pin]) - [clock_latency $pin]}]
        puts $report [format "pair %s %s offset %.4f apart %.4f" [string map {" " ""} $name] $pin $offset $apart]
        lappend registers [regsub {\$.*} $pin ""]
        lappend gaps [expr {round($apart * 1000)}]
    }
    set gaps [lsort -integer -unique $gaps]
    set shown [expr {[llength $registers] > 3 ? "[llength $registers] registers" : [join $registers ", "]}]
    puts "reset_crossing_sdf: $name pair, [join $gaps /] ps apart into $shown"
}
close $report
