# Routed layout check

proc fail {message} {
    puts "check_routed: FAIL $message"
    exit 2
}

foreach name {CHECK_REPORT CHECK_PENDING} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(CHECK_REPORT)]} { fail "cannot read $::env(CHECK_REPORT)" }

# Read the open rows
# A pending file is optional. The project's rows have a key without a colon (routed_setup, routed_hold,
# routed_drc). Rows of the sign-off command are left to it.
set pending {}
if {[file exists $::env(CHECK_PENDING)]} {
    set file [open $::env(CHECK_PENDING)]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        if {[string first : $key] < 0} { dict set pending $key [string trim [string range $line [string length $key] end]] }
    }
    close $file
}

# Read the summary of the routed report
set figures {}
set file [open $::env(CHECK_REPORT)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    switch -regexp -matchvar match -- $line {
        {^(setup|hold) (\S+) (-?[0-9.]+)$} { dict lappend figures [lindex $match 1] [list [lindex $match 2] [lindex $match 3]] }
        {^tns (-?[0-9.]+)$} { dict set figures tns [lindex $match 1] }
        {^drc ([0-9]+)$} { dict set figures drc [lindex $match 1] }
        default { fail "unread line in $::env(CHECK_REPORT): $line" }
    }
}
close $file
foreach key {setup hold tns drc} {
    if {![dict exists $figures $key]} { fail "no $key figure in $::env(CHECK_REPORT)" }
}

# Judge each figure
set failures 0
proc judge {key ok detail} {
    set open [dict exists $::pending $key]
    if {$ok && $open} {
        puts "check_routed: FAIL $key passes ($detail), so its pending row must be removed"
        incr ::failures
    } elseif {$ok} {
        puts "check_routed: pass $key ($detail)"
    } elseif {$open} {
        puts "check_routed: pending $key ($detail): [dict get $::pending $key]"
    } else {
        puts "check_routed: FAIL $key ($detail)"
        incr ::failures
    }
}
foreach kind {setup hold} {
    set worst {}
    foreach entry [dict get $figures $kind] {
        lassign $entry corner slack
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst $entry }
    }
    lassign $worst corner slack
    set detail [format "%.3f ns at %s" $slack $corner]
    if {$kind eq "setup"} { append detail [format ", TNS %.3f ns" [dict get $figures tns]] }
    judge routed_$kind [expr {$slack >= 0.0}] $detail
}
judge routed_drc [expr {[dict get $figures drc] == 0}] "[dict get $figures drc] router markers"

if {$failures} {
    puts "check_routed: $failures checks failed"
    exit 1
}
puts "check_routed: all checks passed"
