# Floorplan settings that the layout misses

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Ask for wider gaps and channels than the floorplan draws
set macro_gap 40.0
set min_channel 400.0

# Give the pclk domain two chains
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} pclk {14 15}}
