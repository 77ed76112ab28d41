# ECO patch mapping

# Map for the least delay
# The patch alone has no clock, so a short virtual one makes synthesis build for speed rather than area.
create_clock -name virtual -period 0.5
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
