# Match finder hand-off views

source [file join [file dirname [info script]] settings.tcl]
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUTPUT)
file mkdir $views

# Read the libraries of one corner
# Each corner's timing model is written in a session of its own, because a model written with several corners
# loaded takes the slow corner's delays into the fast one.
set view_libraries {slow {slow_1p08V_125C slow_1p08V_125C 1.12} typ {typ_1p20V_25C typ_1p20V_25C 1.0}
                    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}}
lassign [dict get $view_libraries $view_corner] cell_corner macro_corner capacitance_scale
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
read_db $::env(VIEW_DB)
puts "views: $view_corner corner, [llength [[ord::get_db_block] getInsts]] instances"

# Read the function-mode constraints without the input drivers
# A timing model counts a port's driving cell into every arc from that port, so the integrator's own drivers
# would be counted twice.
set source_sdc [open constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source_sdc] \n] {^\s*set_driving_cell }]
close $source_sdc
set view_sdc [open $views/match_finder_func_ports.sdc w]
puts $view_sdc [join $lines \n]
close $view_sdc
set ::clock_tree_built 1
read_sdc $views/match_finder_func_ports.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and scale them to the corner
# The corners are made as sign-off makes its own: one extraction with the kit's nominal rules, then the unit of
# capacitance scaled by 1.12 at slow and 0.88 at fast, with resistance left as extracted. The kit's maximum and
# minimum rules are not read, because sign-off times with neither.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal_spef $views/match_finder_nominal.spef
write_spef $nominal_spef
set nominal [open $nominal_spef]
set text [read $nominal]
close $nominal
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" scaled_text]} {
    error "views: the SPEF has no unit of 1 pF"
}
set scaled [open $views/match_finder_$view_corner.spef w]
puts -nonewline $scaled $scaled_text
close $scaled
file delete $nominal_spef
read_spef $views/match_finder_$view_corner.spef
puts "views: wrote match_finder_$view_corner.spef"

# Write the timing model
write_timing_model -library_name match_finder_$view_corner $views/match_finder_$view_corner.lib
puts "views: wrote match_finder_$view_corner.lib"

# Write the abstract, the constraints as timed and the netlist once
if {$view_corner eq "typ"} {
    write_abstract_lef $views/match_finder.lef
    write_sdc $views/match_finder_func.sdc
    write_verilog $views/match_finder.v
    puts "views: wrote match_finder.lef, match_finder_func.sdc and match_finder.v"
}
