# Layout tool settings

# Raise the effort of placement, repair and routing
# At normal effort the search loop missed setup by 0.18 to 0.44 ns after routing, and at high effort it met.
set_effort high

# Let clock leaves slow down
# At the libraries' 84 ps aim a leaf served 5.5 registers against the fanout limit of 8. At 150 ps the leaves fill
# up, and the slowest edge at a register was 0.135 ns on estimated wires.
set ::cts_tool_args {-max_slew 0.15}
