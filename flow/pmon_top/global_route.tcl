# CLOCK LAYERS
# Clock nets that drive no register (trunks, taps, pads and the upper tree) route on M6 and M7
# only, so each trunk runs down the die on M7 and crosses the lanes there.
set_routing_layers -clock M6-M7

# LAYER ADJUSTMENTS
# Only M7 crosses the lanes, and the lanes' north pins crowd the middle of every channel. With
# CUGR, the stock 0.25 on every layer left 5,418 overflowing GCell edges on the first tree, and
# 0.1 below M6 with none above left 1,278.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.1
}
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
