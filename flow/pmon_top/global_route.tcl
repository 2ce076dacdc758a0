# CLOCK LAYERS
# Clock nets that drive no register (trunks, taps, pads and the upper tree) route on M6 and M7
# only, so each trunk runs down the die on M7 and crosses the lanes there.
set_routing_layers -clock M6-M7

# LAYER ADJUSTMENTS
# Only M7 crosses the lanes. With 0.1 below M6, CUGR took lane crossings round the die's edge on
# M3 and M4 (380 um for a 107 um drop, rec_ready missing setup by 523 ps), because a via stack to
# M7 cost more than the detour. With 0.75 below M6 the same net runs 107 um on M7, every
# clk_core path meets setup at global route and only scan paths miss. The overflow that CUGR
# reports rises from 1,573 to 2,286 GCell edges, counted against the derated capacity, and the
# detailed router works with the full one.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.75
}
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
