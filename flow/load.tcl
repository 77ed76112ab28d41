# Design loading for every stage

source [file join [file dirname [info script]] settings.tcl]
set output $::env(FLOW_OUTPUT)
file mkdir $::env(FLOW_REPORTS)

# Read libraries
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
if {[info exists ::env(FLOW_CORNERS)]} {
    # Read both corners, so that repair sees setup at the slow one and hold at the fast one.
    define_corners {*}$::env(FLOW_CORNERS)
    foreach name $::env(FLOW_CORNERS) {
        lassign [dict get $corners $name] cell_corner macro_corner
        read_liberty -corner $name $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
        foreach macro $macro_masters { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
    }
} else {
    read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
    foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib }
}

# Apply the layout tool's own settings
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS)/layout_settings.tcl }

# Keep delay cells for hold repair
# Repair for slew and setup would otherwise take them for buffers, at 0.8 ns a stage on the slow corner.
set_dont_use $delay_cells

# Read the netlist or the previous stage
if {[info exists ::env(FLOW_INPUT_DB)]} {
    puts "flow: reading $::env(FLOW_INPUT_DB)"
    read_db $::env(FLOW_INPUT_DB)
} else {
    puts "flow: reading $::env(FLOW_NETLIST)"
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}
set block [ord::get_db_block]

# Read constraints and wire values
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    # Port budgets count from the tree's mean arrival once it stands.
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# Read the wire values, scaled by corner
# Sign-off scales the extracted capacitance by corner, so the platform's estimates are scaled alike. A stage
# with one corner takes the slow scale. Via resistance comes from the technology LEF, as in sign-off's
# extraction, because the platform's values are a tenth of it.
set rc_file [open $platform/setRC.tcl]
set rc_lines [lsearch -all -inline -regexp [split [read $rc_file] \n] {^set_(layer|wire)_rc }]
close $rc_file
set rc_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
foreach rc_corner $rc_corners {
    set scale [dict get $capacitance_scales $rc_corner]
    foreach line $rc_lines {
        set at [lsearch $line -capacitance]
        if {$at >= 0} { lset line $at+1 [expr {[lindex $line $at+1] * $scale}] }
        if {[lindex $line 1] eq "-via"} {
            lset line 4 [expr {[[[ord::get_db_tech] findLayer [lindex $line 2]] getResistance] * 1.0e-3}]
        }
        if {[info exists ::env(FLOW_CORNERS)]} { lappend line -corner $rc_corner }
        {*}$line
    }
}

# Read routed wires as sign-off does
# Sign-off scales the extracted capacitance by corner, and each corner reads a copy of the SPEF with the same unit
# of capacitance.
proc read_routed_parasitics {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::output/match_finder.spef
    set nominal [open $::output/match_finder.spef]
    set text [read $nominal]
    close $nominal
    foreach corner $::env(FLOW_CORNERS) {
        set scale [dict get $::capacitance_scales $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled_text]} { error "load: the SPEF has no unit of 1 pF" }
        set scaled [open $::output/match_finder_$corner.spef w]
        puts -nonewline $scaled $scaled_text
        close $scaled
        read_spef -corner $corner $::output/match_finder_$corner.spef
    }
}

proc save_stage {name} {
    puts "flow: writing $::output/$name.odb and .def"
    write_db $::output/$name.odb
    write_def $::output/$name.def
}
