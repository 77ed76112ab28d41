# Switching power of signal wires

foreach name {CHECK_DB CHECK_SDC CHECK_OUTPUT CHECK_WORKLOAD_VCD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "wire_report: FAIL $name is not set"
        exit 2
    }
}
foreach name {CHECK_DB CHECK_SDC CHECK_WORKLOAD_VCD} {
    if {![file readable $::env($name)]} {
        puts "wire_report: FAIL cannot read $::env($name)"
        exit 2
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $::env(CHECK_OUTPUT)
set net_rows [expr {[info exists ::env(CHECK_NET_ROWS)] ? $::env(CHECK_NET_ROWS) : 60}]
set length_classes {100 500}

# Read the layout at the typical corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set typical_lib $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
define_corners typ
read_liberty -corner typ $typical_lib
foreach macro $macro_masters { read_liberty -corner typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }
regexp {_([0-9])p([0-9]+)V_} [file tail $typical_lib] -> volts hundredths
set supply [expr {$volts + $hundredths / 100.0}]
set routed [expr {![info exists ::env(CHECK_PARASITICS)] || $::env(CHECK_PARASITICS) ne "placement"}]
if {!$routed} {
    set rc_file [open $platform/setRC.tcl]
    foreach line [lsearch -all -inline -regexp [split [read $rc_file] \n] {^set_(layer|wire)_rc }] { {*}$line }
    close $rc_file
    read_sdc $::env(CHECK_SDC)
    estimate_parasitics -placement
    puts "wire_report: wires estimated from placement, lengths are half-perimeters"
} else {
    # Reuse the parasitics of the power check where they are newer than the layout
    set spef [file join $::env(CHECK_OUTPUT) .. power typ.spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_DB)]} {
        set spef [file join $::env(CHECK_OUTPUT) typ.spef]
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        write_spef $spef
    }
    read_spef -corner typ $spef
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    puts "wire_report: parasitics from [file normalize $spef], lengths are routed"
}
read_vcd -scope tb_match_finder/dut $::env(CHECK_WORKLOAD_VCD)
puts "wire_report: activity from $::env(CHECK_WORKLOAD_VCD)"

# Take the tool's own switching total for comparison
set json [file join $::env(CHECK_OUTPUT) workload.power.json]
report_power -digits 6 -format json > $json
set stream [open $json]
set text [read $stream]
close $stream
set number {([-+.0-9eE]+)}
regexp "\"Clock\":\\s*\\{\\s*\"internal\": $number,\\s*\"switching\": $number" $text -> - clock_switching
regexp "\"Total\":\\s*\\{\\s*\"internal\": $number,\\s*\"switching\": $number" $text -> - all_switching

# Give each cell its unit
# A cell's unit is the hierarchy of its name, else of its output net. Synthesis and repair leave most cells
# without either, so such a cell takes the unit of the nearest named cell that it feeds, else of the nearest
# one that feeds it. A net's group is the first two levels of its driver's unit.
proc plain_name {name} { string map {\\ ""} $name }
proc name_path {name} { join [lrange [split [plain_name $name] .] 0 end-1] . }
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set unit {}
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
    set path [name_path [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {$path eq "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set path [name_path [[$iterm getNet] getName]] }
    }
    if {$path ne ""} {
        dict set unit [$inst getName] $path
        lappend named $inst
    }
}
proc spread_units {front toward} {
    set reached {}
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set path [dict get $::unit [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {$toward eq "drivers" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                foreach other [$net getITerms] {
                    if {$toward eq "drivers" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set other_inst [$other getInst]
                    if {[dict exists $::unit [$other_inst getName]] || [[$other_inst getMaster] getType] ne "CORE"} continue
                    dict set ::unit [$other_inst getName] $path
                    lappend next $other_inst
                }
            }
        }
        lappend reached {*}$next
        set front $next
    }
    return $reached
}
lappend named {*}[spread_units $named drivers]
spread_units $named loads
puts "wire_report: [dict size $unit] cells have a unit"
proc net_unit {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq ""} { return ports }
    set name [[$iterm getInst] getName]
    expr {[dict exists $::unit $name] ? [dict get $::unit $name] : "(none)"}
}
proc unit_group {path} { join [lrange [split $path .] 0 1] . }

# Measure a net
# A routed net gives its wire length, a placed one the half-perimeter of its pins.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [expr {[$wire getLength] / double($::dbu)}] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}
proc length_class {length} {
    set low 0
    foreach limit $::length_classes {
        if {$length < $limit} { return "$low-$limit um" }
        set low $limit
    }
    return "over $low um"
}

# Collect the signal nets
# Switching power is half the net's capacitance times the supply squared, at the driver's toggle rate.
set corner [sta::find_corner typ]
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [get_full_name $net] 1 }
set nets {}
set skipped 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} { incr skipped; continue }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} { incr skipped; continue }
    set driver ""
    set fanout 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} { set driver $pin } else { incr fanout }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver $port } else { incr fanout }
    }
    if {$driver eq ""} continue
    set density [lindex [get_property $driver activity] 0]
    set power [expr {0.5 * [$net capacitance $corner max] * $supply * $supply * $density}]
    if {$power <= 0} continue
    set driver_iterm [driver_iterm $db_net]
    set driver_cell [expr {$driver_iterm eq "" ? "port" : [[[$driver_iterm getInst] getMaster] getName]}]
    set path [net_unit $db_net]
    lappend nets [list [plain_name $name] [plain_name [get_full_name $driver]] $driver_cell [unit_group $path] \
                      $fanout [net_length $db_net] $power $path]
}
puts [format "wire_report: %d signal nets switch, %d clock and supply nets left out" [llength $nets] $skipped]

# Sum by group and length class
proc add {name key value} {
    upvar $name sums
    if {[dict exists $sums $key]} { set value [expr {[dict get $sums $key] + $value}] }
    dict set sums $key $value
}
set total 0.0
set group_power {}
set group_nets {}
set class_power {}
set class_nets {}
set class_length {}
set group_class_power {}
foreach entry $nets {
    lassign $entry - - - group - length power
    set class [length_class $length]
    set total [expr {$total + $power}]
    add group_power $group $power
    add group_nets $group 1
    add class_power $class $power
    add class_nets $class 1
    add class_length $class $length
    add group_class_power [list $group $class] $power
}

# Write the report
proc table_row {columns values} {
    set row ""
    foreach width $columns value $values { append row [format "%*s " $width $value] }
    string trimright $row
}
proc mw {watts} { format %.3f [expr {1e3 * $watts}] }
set classes {}
set low 0
foreach limit $length_classes { lappend classes "$low-$limit um"; set low $limit }
lappend classes "over $low um"

set lines {}
lappend lines "Switching power of signal nets in the workload run, typical corner, [expr {$routed ? "routed wires" : "wires estimated from placement"}]"
lappend lines [format "Signal nets switch %.3f mW over %d nets. The power report gives %.3f mW of switching outside the clock network." \
                   [expr {1e3 * $total}] [llength $nets] [expr {1e3 * ($all_switching - $clock_switching)}]]
lappend lines ""
lappend lines "By length class"
set columns {-14 8 12 10 8}
lappend lines [table_row $columns {class nets "length mm" "power mW" share}]
foreach class $classes {
    set power [expr {[dict exists $class_power $class] ? [dict get $class_power $class] : 0.0}]
    lappend lines [table_row $columns [list $class [expr {[dict exists $class_nets $class] ? [dict get $class_nets $class] : 0}] \
        [format %.1f [expr {([dict exists $class_length $class] ? [dict get $class_length $class] : 0) / 1e3}]] \
        [mw $power] [format %.1f%% [expr {100.0 * $power / $total}]]]]
}
lappend lines ""
lappend lines "By group and length class, in mW"
set columns [list -28 8 {*}[lrepeat [llength $classes] 14] 10]
lappend lines [table_row $columns [list group nets {*}$classes total]]
foreach {group power} [lsort -stride 2 -index 1 -real -decreasing $group_power] {
    set row [list $group [dict get $group_nets $group]]
    foreach class $classes {
        set key [list $group $class]
        lappend row [mw [expr {[dict exists $group_class_power $key] ? [dict get $group_class_power $key] : 0.0}]]
    }
    lappend lines [table_row $columns [list {*}$row [mw $power]]]
}
lappend lines ""
lappend lines "Nets with the most switching power"
set columns {-52 -56 -22 -24 7 10 10}
lappend lines [table_row $columns {net driver cell group fanout "length um" "power uW"}]
foreach entry [lrange [lsort -real -decreasing -index 6 $nets] 0 [expr {$net_rows - 1}]] {
    lassign $entry name driver cell group fanout length power
    lappend lines [table_row $columns [list $name $driver $cell $group $fanout [format %.1f $length] [format %.2f [expr {1e6 * $power}]]]]
}
set report [file join $::env(CHECK_OUTPUT) wires.rpt]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream

# Write every net for later sums
set stream [open [file join $::env(CHECK_OUTPUT) wires.tsv] w]
puts $stream [join {net driver cell group fanout length_um power_w unit} \t]
foreach entry [lsort -real -decreasing -index 6 $nets] { puts $stream [join $entry \t] }
close $stream
foreach line [lrange $lines 0 [expr {[llength $lines] - $net_rows + 9}]] { puts "wire_report: $line" }
puts "wire_report: report in $report"
