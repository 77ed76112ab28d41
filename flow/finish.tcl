# Match finder fill and final views

source [file join [file dirname [info script]] load.tcl]

# Fill the rows
# Decap cells are left out because they break the Metal1 spacing rule beside some cells.
filler_placement $fill_cells
global_connect
check_placement
puts "flow: rows filled"

# Write the final views
file mkdir $::env(FLOW_FINAL)
write_def $::env(FLOW_FINAL)/match_finder.def
write_db $::env(FLOW_FINAL)/match_finder.odb
write_verilog $::env(FLOW_FINAL)/match_finder.v
puts "flow: final views in $::env(FLOW_FINAL)"
