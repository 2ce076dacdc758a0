# CLOCK LAYERS
# Clock nets that drive no register (trunks, taps, pads and the upper tree) route on M6 and M7
# only, so each trunk runs down the die on M7 and crosses the lanes there.
set_routing_layers -clock M6-M7

# LAYER ADJUSTMENTS
# M2 to M5 carry no capacity cut. A cut of 0.75 over the whole die sent the lane crossings up to
# M7, but it also pushed the top strip's signal nets onto M6 and M7, where the top's own clock tree
# must route, and CUGR ran that tree's upper nets more than twice their length. CUGR reads no
# region adjustment, so the cut cannot be kept over the lanes alone. Without it three crossings
# from the channel between lanes 1 and 2 run round the west edge on M3 and M4, and the ECO's slew
# repair buffers them.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.0
}
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
