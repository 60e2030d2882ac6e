# Top, global routing: the router's reserve (sourced by pre_global_route.tcl and grt_images.tcl)
# The router's reserve. The strip carries the top's traffic east and west between the lane
# port groups, the SRAMs and the pins, and over the sums and centroid SRAMs, which block Metal2
# to Metal4 for 119 um of the strip's 299, only Metal5 runs east-west. With the common reserve
# of half of Metal3 the probe of the placed top overflowed there (12,521 gcells, most of them nets
# pushed over the lanes).
# Beside lane 1's port group, over the sums SRAM, the probe still overflowed by 315 gcells at
# x 1060 to 1180 um, all east-west, at 24 to 27 tracks a gcell: Metal3 and Metal5 kept a tenth.
# With the registered adaptation flags and 3,929 hold buffers after the tree, that reserve left 16
# overflows east of the sums SRAM (x 1217 to 1231 um, Metal3 6, Metal5 10): Metal3 keeps a
# twentieth and Metal5 none.
# (Region adjustments over the SRAMs, where Metal3 has no capacity, wrapped the router's
# capacities round, GRT-0113, so the reserve is set for the whole die.)
proc top_layer_capacity { } {
  set_global_routing_layer_adjustment Metal3 0.05
  set_global_routing_layer_adjustment Metal5 0.0
}

top_layer_capacity
