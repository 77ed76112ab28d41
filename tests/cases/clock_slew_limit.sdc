# Function mode with a clock-path slew limit

source [file join [file dirname [info script]] ../../constraints/func.sdc]

# Limit clock-path slew
# The limit is set below what the tree reaches, so that the clock tree check must fail.
set_max_transition 0.05 -clock_path [all_clocks]
