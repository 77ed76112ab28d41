# Reset-domain crossings of the routed layout

# Check the settings
foreach name {CHECK_DB CHECK_NETLIST CHECK_SDC CHECK_OUTPUT CHECK_JUDGED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "reset_domains: FAIL $name is not set"
        puts "RESET DOMAINS FAIL $name is not set"
        exit 2
    }
}
set spare_report [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
foreach file [list $::env(CHECK_DB) $::env(CHECK_NETLIST) $::env(CHECK_SDC) {*}$spare_report] {
    if {![file readable $file]} {
        puts "reset_domains: FAIL cannot read $file"
        puts "RESET DOMAINS FAIL cannot read $file"
        exit 2
    }
}
set judged $::env(CHECK_JUDGED)
set accepted [expr {[info exists ::env(CHECK_ACCEPTED)] ? $::env(CHECK_ACCEPTED) : ""}]
if {[llength $judged] == 0 || [llength $judged] % 2 || [llength $accepted] % 4} {
    puts "reset_domains: FAIL CHECK_JUDGED takes reset and clock pairs, CHECK_ACCEPTED reset, clock, pattern and reason"
    puts "RESET DOMAINS FAIL unreadable settings"
    exit 2
}
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $::env(CHECK_OUTPUT)

proc fail {message} {
    puts "reset_domains: FAIL $message"
    puts "RESET DOMAINS FAIL $message"
    exit 1
}

# Read the layout in function mode
# The corner does not matter for the structure, but the constants of the case analysis do.
lassign [dict get $corners slow] cell_corner macro_corner
read_db $::env(CHECK_DB)
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
puts "reset_domains: [llength [$block getInsts]] instances in $::env(CHECK_DB), constraints $::env(CHECK_SDC)"

# Check that the constants close the test inputs
foreach port {test_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne "0"} {
        fail "$port is not held at 0 by the constraints (it reads $value)"
    }
}
puts "reset_domains: test_mode and scan_en held at 0"

# Index the registers by clock
set register_clocks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach inst [all_registers -clock $clock_name -cells] {
        set inst_name [get_full_name $inst]
        dict lappend register_clocks $inst_name $clock_name
        set register($inst_name) $inst
    }
}
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

# Check the judged resets and clocks
foreach {reset clock} $judged {
    if {[llength [get_ports -quiet $reset]] != 1} { fail "no port $reset" }
    set count 0
    dict for {name clocks} $register_clocks { if {$clock in $clocks} { incr count } }
    if {$count == 0} { fail "no register is clocked by $clock" }
    puts "reset_domains: $count registers clocked by $clock"
}
puts "reset_domains: [dict size $register_clocks] registers, [dict size $async_pins] asynchronous set and clear pins"

# Compare the flip-flops with the netlist beside the layout
set stream [open $::env(CHECK_NETLIST)]
set netlist_flops [regexp -all -line {^\s*sg13g2_s?df\S*\s} [read $stream]]
close $stream
set layout_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { incr layout_flops }
}
if {$netlist_flops != $layout_flops || $layout_flops == 0} {
    fail "$::env(CHECK_NETLIST) holds $netlist_flops flip-flops, the layout $layout_flops"
}
puts "reset_domains: $layout_flops flip-flops in the layout and in $::env(CHECK_NETLIST)"

# Name the spare flip-flops by the registers they hold
set spare_names {}
if {$spare_report ne ""} {
    set stream [open $spare_report]
    set in_section 0
    foreach line [split [read $stream] "\n"] {
        if {[string match "# registers on spare flip-flops*" $line]} {
            set in_section 1
        } elseif {[string match "#*" $line]} {
            set in_section 0
        } elseif {$in_section && [llength $line] >= 2} {
            dict set spare_names [lindex $line 0] [lindex $line 1]
        }
    }
    close $stream
    if {[dict size $spare_names] == 0} { fail "no registers on spare flip-flops in $spare_report" }
    puts "reset_domains: [dict size $spare_names] spare flip-flops named from $spare_report"
}

proc register_name {inst_name} {
    global spare_names
    if {[dict exists $spare_names $inst_name]} { set inst_name [dict get $spare_names $inst_name] }
    return [regsub {\$_.*$} $inst_name ""]
}

proc clocks_of {inst_name} {
    global register_clocks
    return [expr {[dict exists $register_clocks $inst_name] ? [dict get $register_clocks $inst_name] : ""}]
}

proc output_pins {inst} {
    return [get_pins -of_objects $inst -filter "direction == output"]
}

# Find what a reset clears
# The walk goes through combinational cells to the set and clear pins, and on from the outputs of each register
# that it clears, level by level. Arcs that a constant holds are not crossed.
proc cleared_by {reset} {
    global async_pins
    set cleared {}
    set frontier [get_ports $reset]
    set level 0
    while {[llength $frontier] > 0} {
        incr level
        set next {}
        foreach pin [get_fanout -from $frontier] {
            if {![dict exists $async_pins [get_full_name $pin]]} continue
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            if {[dict exists $cleared $inst_name]} continue
            dict set cleared $inst_name $level
            lappend next {*}[output_pins $inst]
        }
        set frontier $next
    }
    return $cleared
}

# Tell which inputs carry a value
# A set or clear pin and a pin held by a constant carry none. A scan data pin carries one only where its scan
# enable is not held at 0.
proc carries_value {pin} {
    global async_pins
    if {[dict exists $async_pins [get_full_name $pin]] || [sta::pin_sim_logic_value $pin] ne "X"} { return 0 }
    if {[get_property $pin name] eq "SCD"} {
        foreach sibling [get_pins -of_objects [$pin instance]] {
            if {[get_property $sibling name] eq "SCE" && [sta::pin_sim_logic_value $sibling] eq "0"} { return 0 }
        }
    }
    return 1
}

# Check that a register can hold a value
# A spare flip-flop has its data pins tied, so the gate that clocks it gives it nothing to take.
proc holds_value {inst} {
    global data_pins
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[dict exists $data_pins [get_full_name $pin]] && [carries_value $pin]} { return 1 }
    }
    return 0
}

# Find the registers behind a clock gate, through further gates
proc gated_registers {gate} {
    global register gate_cache
    set gate_name [get_full_name $gate]
    if {[info exists gate_cache($gate_name)]} { return $gate_cache($gate_name) }
    set registers {}
    foreach pin [get_fanout -from [output_pins $gate] -endpoints_only] {
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        if {[info exists register($inst_name)] && [get_property $pin is_register_clock]} {
            lappend registers $inst_name
        } elseif {$inst_name ne $gate_name && [get_property $inst is_clock_gate]} {
            lappend registers {*}[gated_registers $inst]
        }
    }
    set gate_cache($gate_name) [lsort -unique $registers]
    return $gate_cache($gate_name)
}

# Find the registers that take a value from one register
# A clock gate's enable counts for every register that the gate clocks.
proc takers {inst} {
    global register
    set found {}
    foreach pin [get_fanout -from [output_pins $inst]] {
        if {[get_property $pin direction] ne "input" || ![carries_value $pin]} continue
        set taker [$pin instance]
        set taker_name [get_full_name $taker]
        if {[info exists register($taker_name)]} {
            if {[holds_value $taker]} { dict set found $taker_name "" }
        } elseif {[get_property $taker is_clock_gate]} {
            foreach gated [gated_registers $taker] {
                if {![dict exists $found $gated] && [holds_value $register($gated)]} { dict set found $gated $taker_name }
            }
        }
    }
    return $found
}

# Trace each reset
set resets [lsort -unique [dict keys [dict create {*}$judged]]]
set report [open [file join $::env(CHECK_OUTPUT) cleared.txt] w]
foreach reset $resets {
    set cleared($reset) [cleared_by $reset]
    if {[dict size $cleared($reset)] == 0} { fail "$reset reaches no set or clear pin" }
    set counts {}
    dict for {inst_name level} $cleared($reset) {
        set clocks [clocks_of $inst_name]
        foreach clock $clocks { dict incr counts $clock }
        puts $report "$reset [register_name $inst_name] [expr {$clocks eq "" ? "unclocked" : [join $clocks ,]}] level $level"
    }
    set levels [tcl::mathfunc::max {*}[dict values $cleared($reset)]]
    set shown {}
    dict for {clock count} $counts { lappend shown "$count $clock" }
    puts "reset_domains: $reset clears [dict size $cleared($reset)] registers ([join $shown {, }]) in $levels levels"
}
close $report

# Count the registers that the resets leave to something else
set live {}
foreach pin [all_registers -async_pins] {
    if {[sta::pin_sim_logic_value $pin] eq "X"} { dict set live [get_full_name [$pin instance]] 1 }
}
set reached 0
foreach inst_name [dict keys $live] {
    foreach reset $resets {
        if {[dict exists $cleared($reset) $inst_name]} { incr reached; break }
    }
}
puts "reset_domains: [dict size $live] registers have a set or clear pin that is not tied, $reached of them cleared by [join $resets { or }]"

# Judge each direction
set report [open [file join $::env(CHECK_OUTPUT) findings.txt] w]
set failed {}
foreach {reset clock} $judged {
    set sources 0
    set findings {}
    dict for {inst_name level} $cleared($reset) {
        if {$clock ni [clocks_of $inst_name]} continue
        incr sources
        dict for {taker gate} [takers $register($inst_name)] {
            if {[dict exists $cleared($reset) $taker] || $clock ni [clocks_of $taker]} continue
            set source [register_name $inst_name]
            if {$gate ne ""} { append source " through clock gate [regsub {\$_.*$} $gate {}]" }
            dict lappend findings [register_name $taker] $source
        }
    }
    puts "reset_domains: $reset into $clock, $sources cleared registers of $clock, [dict size $findings] registers take values from them"

    set refused 0
    foreach taker [lsort -dictionary [dict keys $findings]] {
        set reason ""
        foreach {accepted_reset accepted_clock pattern accepted_reason} $accepted {
            if {$accepted_reset eq $reset && $accepted_clock eq $clock && [string match $pattern $taker]} {
                set reason $accepted_reason
            }
        }
        set line "$reset into $clock, [expr {$reason eq "" ? "finding" : "accepted"}] $taker takes [join [lsort -unique [dict get $findings $taker]] {, }]"
        if {$reason ne ""} {
            append line " ($reason)"
        } else {
            incr refused
        }
        puts "reset_domains: $line"
        puts $report $line
    }
    puts "reset_domains: $reset into $clock, $refused findings, [expr {[dict size $findings] - $refused}] accepted"
    if {$refused > 0} { lappend failed "$reset into $clock $refused findings" }
}
close $report

# Show what the test-mode bypass would add
# The constants must close the bypass of every reset synchronizer, or the function mode's reach is overstated.
foreach port {test_mode scan_en} { unset_case_analysis [get_ports $port] }
foreach reset $resets {
    set added {}
    dict for {inst_name level} [cleared_by $reset] {
        if {![dict exists $cleared($reset) $inst_name]} { lappend added [register_name $inst_name] }
    }
    set added [lsort -dictionary $added]
    set shown [join [lrange $added 0 2] ", "]
    if {[llength $added] > 3} { append shown ", ..." }
    puts "reset_domains: with test_mode and scan_en free, $reset would clear [llength $added] more registers[expr {[llength $added] ? " ($shown)" : ""}]"
}

if {[llength $failed] > 0} {
    puts "RESET DOMAINS FAIL [join $failed {, }]"
    exit 1
}
puts "RESET DOMAINS PASS"
