# Layout tool settings

# Raise the effort of placement, repair and routing
# At normal effort the search loop missed setup by 0.18 to 0.44 ns after routing, and at high effort it met.
set_effort high
