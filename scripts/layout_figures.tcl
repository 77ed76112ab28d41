# Clock tree and utilization figures

foreach name {CHECK_DB CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_OUTPUT CHECK_MAX_INSERTION CHECK_MAX_SKEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_figures: FAIL $name is not set"
        exit 2
    }
}
foreach name {CHECK_DB CHECK_SDC} {
    if {![file readable $::env($name)]} {
        puts "layout_figures: FAIL cannot read $::env($name)"
        exit 2
    }
}
set mode $::env(CHECK_MODE)
set corner_name $::env(CHECK_CORNER)
set tag "$mode/$corner_name"
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $::env(CHECK_OUTPUT)

# Read the layout at one corner
if {![dict exists $corners $corner_name]} {
    puts "layout_figures: FAIL no corner $corner_name in the flow settings"
    exit 2
}
lassign [dict get $corners $corner_name] cell_corner macro_corner
read_db $::env(CHECK_DB)
define_corners $corner_name
read_liberty -corner $corner_name $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters { read_liberty -corner $corner_name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout_figures: $tag, [llength [$block getInsts]] instances in $::env(CHECK_DB)"

# Extract the routed wires and scale them to the corner
# The rules hold one nominal model, and sign-off scales its capacitance by corner, so the figures take the same
# scale through the SPEF's unit.
if {![dict exists $capacitance_scales $corner_name]} {
    puts "layout_figures: FAIL no capacitance scale for $corner_name in the flow settings"
    exit 2
}
set capacitance_scale [dict get $capacitance_scales $corner_name]
set nominal_spef [file join $::env(CHECK_OUTPUT) ${corner_name}_nominal.spef]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $nominal_spef
set stream [open $nominal_spef]
set text [read $stream]
close $stream
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" scaled_text]} {
    puts "layout_figures: FAIL the SPEF has no capacitance unit of 1 pF"
    exit 2
}
set spef [file join $::env(CHECK_OUTPUT) $corner_name.spef]
set stream [open $spef w]
puts -nonewline $stream $scaled_text
close $stream
file delete $nominal_spef
read_spef -corner $corner_name $spef
puts "layout_figures: $tag, parasitics from $platform/IHP_rcx_patterns.rules, capacitance scaled by $capacitance_scale"

# Time the propagated clocks
# The SDC's derates are taken out, so that the figures belong to the tree and not to the margin for variation.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency > [file join $::env(CHECK_OUTPUT) $corner_name.latency]

# Sort the clock sinks
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind sram
        set pins {A_CLK B_CLK}
    } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
        set kind register
        set pins {CLK}
    } else {
        continue
    }
    foreach pin_name $pins {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} {
            puts "layout_figures: FAIL no pin $pin_name on [$inst getName]"
            exit 1
        }
        set clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clock_names] != 1} {
            puts "layout_figures: FAIL [get_full_name $pin] is clocked by [llength $clock_names] clocks ($clock_names)"
            exit 1
        }
        dict lappend sinks [lindex $clock_names 0] [list $kind $pin]
    }
}

# Measure insertion delay and skew
proc spread {entries} {
    set arrivals [lsort -real -index 0 $entries]
    return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
set failures 0
dict for {clock entries} $sinks {
    set by_kind {}
    set all {}
    foreach entry $entries {
        lassign $entry kind pin
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "layout_figures: FAIL no arrival at [get_full_name $pin] ($arrival)"
            exit 1
        }
        set item [list $arrival [get_full_name $pin]]
        dict lappend by_kind $kind $item
        lappend all $item
    }
    dict for {kind items} $by_kind {
        lassign [spread $items] count first last
        puts [format "layout_figures: %s, %s at %d %s pins: %.3f to %.3f ns (%s to %s)" $tag $clock $count $kind \
                  [lindex $first 0] [lindex $last 0] [lindex $first 1] [lindex $last 1]]
    }
    lassign [spread $all] count first last
    set insertion [lindex $last 0]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    puts [format "layout_figures: %s, figure %s_insertion_ns %.3f" $tag $clock $insertion]
    puts [format "layout_figures: %s, figure %s_skew_ns %.3f" $tag $clock $skew]
    if {$clock eq "clk" && [string match slow* $corner_name]} {
        foreach {figure value limit} [list insertion $insertion $::env(CHECK_MAX_INSERTION) skew $skew $::env(CHECK_MAX_SKEW)] {
            if {$value > $limit} {
                puts [format "layout_figures: %s, FAIL clk %s %.3f ns is over %.3f ns" $tag $figure $value $limit]
                incr failures
            } else {
                puts [format "layout_figures: %s, pass clk %s %.3f ns within %.3f ns" $tag $figure $value $limit]
            }
        }
    }
}
if {![dict exists $sinks clk]} {
    puts "layout_figures: FAIL no sink of clk found"
    exit 1
}

# Follow each clock net from its port through buffers, inverters and clock gates
proc tree_pins {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
    set pins {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal] || [$master isBlock] || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $pins]
}

# Check the clock-path slew limit where the SDC sets one
proc sdc_lines {path} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set all {}
    foreach line $lines {
        if {[regexp {^\s*source\s.*?([A-Za-z0-9_./-]+\.sdc)} $line -> name]} {
            lappend all {*}[sdc_lines [file join [file dirname $path] $name]]
        } else {
            lappend all $line
        }
    }
    return $all
}
set limits {}
foreach line [sdc_lines $::env(CHECK_SDC)] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
        if {![regexp {(?:^|\s)([0-9]*\.?[0-9]+)(?:\s|$)} $arguments -> value]} {
            puts "layout_figures: FAIL cannot read the limit in: $line"
            exit 1
        }
        lappend limits $value
    }
}
if {[llength $limits]} {
    set limit [tcl::mathfunc::min {*}$limits]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach port {clk pclk} {
        foreach name [tree_pins $port] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                puts "layout_figures: FAIL no slew at $name ($slew)"
                exit 1
            }
            incr count
            if {$slew > $worst} { set worst $slew; set worst_pin $name }
            if {$slew > $limit} { incr over }
        }
    }
    puts [format "layout_figures: %s, clock-path slew at %d tree pins, worst %.3f ns at %s, limit %.3f ns" \
              $tag $count $worst $worst_pin $limit]
    if {$over} {
        puts "layout_figures: $tag, FAIL $over clock tree pins over the clock-path slew limit"
        incr failures
    }
} else {
    puts "layout_figures: $tag, the SDC sets no clock-path slew limit"
}

# Measure utilization on the rows
set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * double([$site getWidth]) * [$site getHeight] / ($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *decap* [$master getName]] \
              && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$row_area <= 0} {
    puts "layout_figures: FAIL the layout has no rows"
    exit 1
}
set core [$block getCoreArea]
set core_box [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "layout_figures: %s, figure utilization_pct %.1f (%.0f um2 of cells on %.0f um2 of rows)" \
          $tag [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
puts [format "layout_figures: %s, core box %.0f um2 holds %.0f um2 of macros and %.0f um2 of rows" \
          $tag $core_box $macro_area $row_area]

if {$failures} {
    puts "layout_figures: $tag, FAIL $failures"
    exit 1
}
puts "layout_figures: $tag, PASS"
