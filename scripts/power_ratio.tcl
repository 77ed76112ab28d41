# Idle power against the workload's

foreach name {CHECK_DB CHECK_SDC CHECK_OUTPUT CHECK_MAX_RATIO CHECK_IDLE_VCD CHECK_IDLE_LOG CHECK_WORKLOAD_VCD CHECK_WORKLOAD_LOG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_ratio: FAIL $name is not set"
        exit 2
    }
}
foreach name {CHECK_DB CHECK_SDC CHECK_IDLE_VCD CHECK_IDLE_LOG CHECK_WORKLOAD_VCD CHECK_WORKLOAD_LOG} {
    if {![file readable $::env($name)]} {
        puts "power_ratio: FAIL cannot read $::env($name)"
        exit 2
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $::env(CHECK_OUTPUT)

# Find the windows in the bench logs
proc log_figure {path pattern what} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![string match "*BENCH PASS*" $text]} {
        puts "power_ratio: FAIL $path does not end in BENCH PASS"
        exit 1
    }
    if {![regexp $pattern $text -> value]} {
        puts "power_ratio: FAIL no $what in $path"
        exit 1
    }
    return $value
}
set number {([0-9]+(?:\.[0-9]*)?)}
set dump_start "power_window: dumping \\S+ into \\S+ from $number ns"
set dump_end "power_window: dump ended at $number ns"
set idle_start [log_figure $::env(CHECK_IDLE_LOG) "FIGURE idle_start_ns $number" "idle start"]
set idle_end [log_figure $::env(CHECK_IDLE_LOG) "FIGURE idle_end_ns $number" "idle end"]
set idle_from [log_figure $::env(CHECK_IDLE_LOG) $dump_start "dump start"]
set idle_to [log_figure $::env(CHECK_IDLE_LOG) $dump_end "dump end"]
set workload_from [log_figure $::env(CHECK_WORKLOAD_LOG) $dump_start "dump start"]
set workload_to [log_figure $::env(CHECK_WORKLOAD_LOG) $dump_end "dump end"]
if {$idle_from < $idle_start || $idle_to > $idle_end} {
    puts "power_ratio: FAIL the idle dump from $idle_from to $idle_to ns leaves the idle window, $idle_start to $idle_end ns"
    exit 1
}
puts "power_ratio: idle dumped from $idle_from to $idle_to ns, workload from $workload_from to $workload_to ns"

# Read the layout at the typical corner
read_db $::env(CHECK_DB)
define_corners typ
read_liberty -corner typ $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters { read_liberty -corner typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    # Estimate the wires of a placed layout from the platform's layer values, with ideal clocks
    set rc_file [open $platform/setRC.tcl]
    foreach line [lsearch -all -inline -regexp [split [read $rc_file] \n] {^set_(layer|wire)_rc }] { {*}$line }
    close $rc_file
    read_sdc $::env(CHECK_SDC)
    estimate_parasitics -placement
    puts "power_ratio: [llength [[ord::get_db_block] getInsts]] instances read, wires estimated from placement"
} else {
    set spef [file join $::env(CHECK_OUTPUT) typ.spef]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef -corner typ $spef
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    puts "power_ratio: [llength [[ord::get_db_block] getInsts]] instances read, parasitics extracted"
}

# Check that a dump ends with its window
proc dump_end_ns {vcd} {
    set stream [open $vcd]
    set head [read $stream 4096]
    seek $stream [expr {max(0, [file size $vcd] - 4096)}]
    set tail [read $stream]
    close $stream
    if {![regexp {\$timescale\s+1\s*(ps|ns)\s+\$end} $head -> unit]} {
        puts "power_ratio: FAIL no time scale of 1 ps or 1 ns in $vcd"
        exit 1
    }
    set stamps [regexp -all -inline -line {^#([0-9]+)$} $tail]
    if {![llength $stamps]} {
        puts "power_ratio: FAIL no time stamp at the end of $vcd"
        exit 1
    }
    return [expr {[lindex $stamps end] / ($unit eq "ps" ? 1000.0 : 1.0)}]
}
foreach {run to} [list idle $idle_to workload $workload_to] {
    set vcd $::env(CHECK_[string toupper $run]_VCD)
    set end [dump_end_ns $vcd]
    if {abs($end - $to) > 1.0} {
        puts "power_ratio: FAIL $vcd runs to $end ns, past its window's end at $to ns"
        exit 1
    }
}

# Walk the clock networks
# Every buffer or inverter that a clock reaches belongs to the branch above it, and every clock gate starts a
# branch of its own, so the branches follow the netlist and not a list of gate names.
proc plain_name {name} { string map {\\ ""} $name }
proc cell_kind {ref} {
    if {![dict exists $::cell_kinds $ref]} {
        set lib_cell [lindex [get_lib_cells -quiet */$ref] 0]
        set kind logic
        if {$lib_cell eq ""} {
            set kind unknown
        } elseif {[get_property $lib_cell is_memory]} {
            set kind macro
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_sequential]} {
            set kind register
        }
        dict set ::cell_kinds $ref $kind
    }
    return [dict get $::cell_kinds $ref]
}
proc add {name key value} {
    upvar $name sums
    if {[dict exists $sums $key]} { set value [expr {[dict get $sums $key] + $value}] }
    dict set sums $key $value
}
proc value_of {sums key} {
    expr {[dict exists $sums $key] ? [dict get $sums $key] : 0}
}
proc walk_branch {branch net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set name [plain_name [get_full_name $cell]]
        switch [cell_kind [get_property $cell ref_name]] {
            buffer {
                dict set ::tree_cells $name $branch
                walk_branch $branch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            }
            gate {
                set output [get_pins -of_objects $cell -filter "direction==output"]
                set root [plain_name [get_full_name $output]]
                dict set ::tree_cells $name $root
                dict set ::branches $root [dict create parent $branch pin $output clock [dict get $::branches $branch clock]]
                walk_branch $root [get_nets -of_objects $output]
            }
            register {
                if {[get_property $pin is_register_clock]} {
                    dict set ::sinks $name $branch
                } else {
                    dict incr ::other_loads $branch
                }
            }
            macro { dict incr ::macro_pins $branch }
            default { dict incr ::other_loads $branch }
        }
    }
}
set cell_kinds {}
set tree_cells {}
set branches {}
set sinks {}
set macro_pins {}
set other_loads {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set root [get_full_name $port]
        dict set branches $root [dict create parent "" pin $port clock $port]
        walk_branch $root [get_nets -of_objects $port]
    }
}
puts [format "power_ratio: %d clock branches, %d tree cells and gates, %d registers and %d macro pins on them, %d other loads" \
          [dict size $branches] [dict size $tree_cells] [dict size $sinks] [tcl::mathop::+ 0 {*}[dict values $macro_pins]] \
          [tcl::mathop::+ 0 {*}[dict values $other_loads]]]
if {![dict size $sinks]} {
    puts "power_ratio: FAIL no register clock pin is reached from a clock source"
    exit 1
}

# Give each cell its first level of hierarchy
# Synthesis leaves most logic cells without a hierarchical name. Such a cell takes the module of its output
# net where that has a hierarchical name, else that of the nearest named cell that it feeds, else that of the
# nearest one that feeds it.
set block [ord::get_db_block]
set module {}
set kinds {}
set labeled {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} { continue }
    set name [plain_name [$inst getName]]
    dict set kinds $name [cell_kind [[$inst getMaster] getName]]
    if {[dict exists $tree_cells $name] && ![string match {*.*} $name]} {
        dict set module $name "clock tree"
        continue
    }
    set label ""
    if {[string match {*.*} $name]} {
        set label [lindex [split $name .] 0]
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [string match {*.*} [$net getName]]} {
                set label [lindex [split [plain_name [$net getName]] .] 0]
            }
        }
    }
    if {$label ne ""} {
        dict set module $name $label
        lappend labeled $inst
    }
}
proc spread_modules {front toward} {
    set reached {}
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set label [dict get $::module [plain_name [$inst getName]]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
                if {$toward eq "drivers" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
                foreach other [$net getITerms] {
                    if {$toward eq "drivers" ? ![$other isOutputSignal] : ![$other isInputSignal]} { continue }
                    set other_inst [$other getInst]
                    set other_name [plain_name [$other_inst getName]]
                    if {[dict exists $::module $other_name] || [[$other_inst getMaster] getType] ne "CORE"} { continue }
                    dict set ::module $other_name $label
                    lappend next $other_inst
                }
            }
        }
        lappend reached {*}$next
        set front $next
    }
    return $reached
}
lappend labeled {*}[spread_modules $labeled drivers]
spread_modules $labeled loads
set unplaced 0
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $module $name]} {
        dict set module $name "(none)"
        dict set kinds $name [cell_kind [[$inst getMaster] getName]]
        incr unplaced
    }
}
puts [format "power_ratio: %d cells in %d first-level groups, %d cells without one" \
          [dict size $module] [llength [lsort -unique [dict values $module]]] $unplaced]

# Report each run's power
proc table_row {columns values} {
    set row ""
    foreach width $columns value $values {
        append row [format "%*s" $width $value]
    }
    return $row
}
proc cell_power {run vcd} {
    read_vcd -scope tb_match_finder/dut $vcd
    set annotation [file join $::env(CHECK_OUTPUT) $run.annotation]
    report_activity_annotation > $annotation
    set stream [open $annotation]
    set text [read $stream]
    close $stream
    if {![regexp {vcd\s+([0-9]+)} $text -> annotated] || ![regexp {unannotated\s+([0-9]+)} $text -> missing]} {
        puts "power_ratio: FAIL cannot read $annotation"
        exit 1
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    puts [format "power_ratio: %s, %d pins take their activity from the dump, %d do not (%.1f%%)" $run $annotated $missing $share]
    if {$share < 95.0} {
        puts "power_ratio: FAIL the dump gives the activity of too few pins"
        exit 1
    }
    report_power -digits 4 > [file join $::env(CHECK_OUTPUT) $run.rpt]
    set json [file join $::env(CHECK_OUTPUT) $run.json]
    report_power -digits 4 -format json > $json
    set stream [open $json]
    set report [read $stream]
    close $stream
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+.0-9eE\]+)" $report -> value]} {
            puts "power_ratio: FAIL no $group group in the power report of $run"
            exit 1
        }
        dict set groups $group total $value
    }
    set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    set parts [lmap group {Sequential Combinational Clock} { format "%s %.3f" [string tolower $group] [expr {1e3 * [dict get $groups $group total]}] }]
    puts [format "power_ratio: %s, figure cell_power_mw %.3f (%s mW), macros %.3f mW" $run [expr {1e3 * $cells}] \
              [join $parts ", "] [expr {1e3 * [dict get $groups Macro total]}]]

    # Read the power of every cell
    set json [file join $::env(CHECK_OUTPUT) $run.instances.json]
    report_power -instances [get_cells *] -digits 6 -format json > $json
    set stream [open $json]
    set report [read $stream]
    close $stream
    set entries [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-+.0-9eE]+)} $report]
    if {[llength $entries] / 3 != [llength [get_cells *]]} {
        puts "power_ratio: FAIL $json holds [expr {[llength $entries] / 3}] cells, the design [llength [get_cells *]]"
        exit 1
    }
    set module_cells {}
    set module_registers {}
    set module_power {}
    set branch_cells {}
    set branch_power {}
    set branch_module_cells {}
    set branch_module_power {}
    set counted 0.0
    foreach {- name total} $entries {
        set name [plain_name $name]
        if {![dict exists $::module $name]} { continue }
        set kind [dict get $::kinds $name]
        if {$kind eq "macro"} { continue }
        set label [dict get $::module $name]
        add module_cells $label 1
        if {$kind eq "register"} {
            add module_registers $label 1
            add module_power $label,registers $total
        } else {
            add module_power $label,others $total
        }
        if {[dict exists $::sinks $name]} {
            set branch [dict get $::sinks $name]
            add branch_cells $branch,registers 1
            add branch_power $branch,registers $total
            add branch_module_cells [list $branch $label] 1
            add branch_module_power [list $branch $label] $total
        } elseif {[dict exists $::tree_cells $name]} {
            set branch [dict get $::tree_cells $name]
            if {$kind eq "gate"} { set branch [dict get $::branches $branch parent] }
            add branch_cells $branch,tree 1
            add branch_power $branch,tree $total
        }
        set counted [expr {$counted + $total}]
    }
    if {abs($counted - $cells) > 0.005 * $cells} {
        puts [format "power_ratio: FAIL the cells of %s add up to %.3f mW, the groups to %.3f mW" $run [expr {1e3 * $counted}] [expr {1e3 * $cells}]]
        exit 1
    }

    # Write the breakdowns
    set lines {}
    lappend lines "Standard-cell power of the $run run by first level of hierarchy, typical corner"
    lappend lines "Cells without a hierarchical name count with the module of their output net, or of the nearest named cell that they feed."
    set columns {-16 8 10 14 14 12 8}
    lappend lines [table_row $columns {group cells registers "registers mW" "others mW" "total mW" share}]
    set rows {}
    dict for {label count} $module_cells {
        set registers_mw [expr {1e3 * [value_of $module_power $label,registers]}]
        set others_mw [expr {1e3 * [value_of $module_power $label,others]}]
        lappend rows [list $label $count [value_of $module_registers $label] $registers_mw $others_mw [expr {$registers_mw + $others_mw}]]
    }
    foreach row [lsort -real -decreasing -index 5 $rows] {
        lassign $row label count registers registers_mw others_mw total_mw
        lappend lines [table_row $columns [list $label $count $registers [format %.3f $registers_mw] [format %.3f $others_mw] \
                                                [format %.3f $total_mw] [format %.1f%% [expr {100.0 * $total_mw / (1e3 * $cells)}]]]]
    }
    lappend lines ""
    lappend lines "Standard-cell power of the $run run by clock branch"
    lappend lines "A branch holds the buffers and inverters below its root, the gate that starts the next branch, and the registers it clocks."
    lappend lines "Enabled is the share of clock edges that reach the root."
    set columns {-28 8 8 8 10 8 10 14 12 8}
    lappend lines [table_row $columns {branch parent enabled tree registers macros "tree mW" "registers mW" "total mW" share}]
    dict for {branch values} $::branches {
        set clock_activity [lindex [get_property [dict get $values clock] activity] 0]
        set root_activity [lindex [get_property [dict get $values pin] activity] 0]
        set enabled [expr {$clock_activity > 0 ? $root_activity / $clock_activity : 0.0}]
        set tree_mw [expr {1e3 * [value_of $branch_power $branch,tree]}]
        set registers_mw [expr {1e3 * [value_of $branch_power $branch,registers]}]
        set parent [dict get $values parent]
        lappend lines [table_row $columns [list $branch [expr {$parent eq "" ? "-" : $parent}] [format %.3f $enabled] \
                                                [value_of $branch_cells $branch,tree] [value_of $branch_cells $branch,registers] \
                                                [value_of $::macro_pins $branch] [format %.3f $tree_mw] [format %.3f $registers_mw] \
                                                [format %.3f [expr {$tree_mw + $registers_mw}]] \
                                                [format %.1f%% [expr {100.0 * ($tree_mw + $registers_mw) / (1e3 * $cells)}]]]]
    }
    lappend lines ""
    lappend lines "Registers of the $run run by clock branch and first level of hierarchy"
    set columns {-28 -16 10 14}
    lappend lines [table_row $columns {branch group registers "registers mW"}]
    set rows {}
    dict for {key count} $branch_module_cells {
        lappend rows [list {*}$key $count [expr {1e3 * [dict get $branch_module_power $key]}]]
    }
    foreach row [lsort -real -decreasing -index 3 $rows] {
        lassign $row branch label count power_mw
        lappend lines [table_row $columns [list $branch $label $count [format %.3f $power_mw]]]
    }
    set breakdown [file join $::env(CHECK_OUTPUT) $run.breakdown.txt]
    set stream [open $breakdown w]
    puts $stream [join $lines \n]
    close $stream
    foreach line $lines { puts "power_ratio: $line" }
    return $cells
}
set idle [cell_power idle $::env(CHECK_IDLE_VCD)]
set workload [cell_power workload $::env(CHECK_WORKLOAD_VCD)]
if {$workload <= 0} {
    puts "power_ratio: FAIL the workload shows no cell power"
    exit 1
}

# Compare the runs
set ratio [expr {$idle / $workload}]
puts [format "power_ratio: figure idle_power_ratio %.3f, limit %.3f" $ratio $::env(CHECK_MAX_RATIO)]
if {$ratio > $::env(CHECK_MAX_RATIO)} {
    puts [format "power_ratio: FAIL idle cell power is %.1f%% of the workload's" [expr {100 * $ratio}]]
    exit 1
}
puts [format "power_ratio: PASS idle cell power is %.1f%% of the workload's" [expr {100 * $ratio}]]
