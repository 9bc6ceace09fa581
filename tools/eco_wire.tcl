# Nets of a functional ECO keep to M2 and M3, so that only the masks of
# those two layers and of V1 and V2 change
set_net_routing -layers M2-M3 $::eco_wire
