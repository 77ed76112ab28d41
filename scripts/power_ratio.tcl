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
set spef [file join $::env(CHECK_OUTPUT) typ.spef]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef
read_spef -corner typ $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "power_ratio: [llength [[ord::get_db_block] getInsts]] instances read, parasitics extracted"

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

# Report each run's power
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
