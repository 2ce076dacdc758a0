# CLOCK LAYERS
# Clock nets that drive no register (the roots and trunks) route on M5 and M6 only.
set_routing_layers -clock M5-M6
