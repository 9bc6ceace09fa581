# Held clock wires of the clock tree stage keep to M6 and M7, the horizontal
# and vertical layers of least resistance under the top's limit
set_net_routing -layers M6-M7 $::clock_wire
