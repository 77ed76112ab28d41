# Match finder clock tree

source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Build the trees
# The kit's fanout limit of 8 binds the leaves, so clusters hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
puts "flow: clock trees built"

# Legalize the tree's cells
detailed_placement
check_placement
report_clock_skew
puts "flow: tree cells legalized"

save_stage 7_clock_tree
