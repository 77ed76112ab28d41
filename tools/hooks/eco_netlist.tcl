# Layout tool step of an ECO

# Bring the routed design to the new netlist
# update_netlist pairs registers, macros and ports by name, keeps every cell that still serves and places the new
# ones near their loads, not legally. It refuses a change to a net under dont_touch, such as a port net, so the
# netlist it reads must already carry the base's scan chains.
set eco_nets [update_netlist $::env(FLOW_ECO_NETLIST)]
puts "flow: the netlist step changed the pins of $eco_nets nets"
