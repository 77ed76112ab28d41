# Match finder global placement

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Keep the clock gates as instantiated
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "flow: [llength $clock_gates] clock gates kept"

# Place cells, clock gates among them
global_placement -timing_driven -density $place_density
puts "flow: global placement done"

save_stage 4_global_place
