# Layout tool repair after an ECO's routing

# Repair setup and hold on the extracted wires of the changed layout, and route again what moved
# The margins are those of the routing stage, because the tool extracts without the slow corner's scale of
# 1.12 on capacitance and read ECO 1's worst path 0.275 ns better than the flow's report (+0.159 against -0.116).
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 -design_args [list -slew_margin 15 -cap_margin 15] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -route_args [list -output_drc $::output/9_route_drc.rpt]
