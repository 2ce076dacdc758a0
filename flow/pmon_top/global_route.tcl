# CLOCK LAYERS
# Clock nets that drive no register (trunks, taps, pads and the upper tree) route on M6 and M7
# only, so each trunk runs down the die on M7 and crosses the lanes there.
set_routing_layers -clock M6-M7

# LAYER ADJUSTMENTS
# Only M7 crosses the lanes. With 0.1 below M6, CUGR took lane crossings round the die's edge on
# M3 and M4 (380 um for a 107 um drop, rec_ready missing setup by 523 ps), because a via stack to
# M7 cost more than the detour. With 0.75 below M6 the same net runs 107 um on M7. The cut stops
# at the lanes' north edge. Over the top strip it pushed the signal nets onto M6 and M7, where the
# top's own clock tree must route, and CUGR ran that tree's upper nets more than twice their length.
set lanes_top [[[[ord::get_db_block] findInst u_lane0] getBBox] yMax]
set die [[ord::get_db_block] getDieArea]
set lanes_region [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $lanes_top]]
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.0
  set_global_routing_region_adjustment $lanes_region -layer $layer -adjustment 0.75
}
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}
