# Lane route ECO, repair session (make lane-eco): on the routed database ECO_IN, extract each corner,
# then either edit the tree (ECO_STEPS = clock: over-long fanouts, late clock gates, slow clock
# leaves) or repair slew, capacitance, setup and hold (ECO_STEPS = timing); place the new cells and
# update the global route; writes ECO_OUT for the routing session (eco_route.tcl). The router runs in a session of its own because a second
# detailed route in the repair's session left Min Area faults that the router did not report
# (drt::check_drc on the lane).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
source [file join $::env(FLOW_COMMON) eco.tcl]
source [file join [file dirname [info script]] layer_capacity.tcl]
# New cells may slide their neighbours along the row to find room (bands between banks are full)
set ::route_eco::make_room 1

# Clock-pin slew limit at the slow corner (ns): sign-off's limit is 150 ps at typical, and the slow
# corner's edges are about 1.3 times the typical's on these leaves
set lane_eco_clock_slew 0.17
# Leaf groups of the last rounds: sinks within this distance (um) of each other share a buffer
set lane_eco_leaf_radius 80
# Slew and capacitance fixed at their drivers above this share of the limit (extracted, slow)
set lane_eco_electrical 0.9
# Port registers later than the mean register clock arrival by more than the first figure (ns, slow
# corner, derated) have their clock gate moved up its tree to the second; sign-off allows 0.5
set lane_eco_gate_limit 0.40
set lane_eco_gate_target 0.25
# Port registers later than the median by more than this (s, slow, extracted) move to a net within
# the reach (um) whose registers arrive near the median; flat timing allows 0.3 ns of spread
set lane_eco_port_window 0.15e-9
set lane_eco_port_reach 200.0

# Stage: constraints after the tree, extracted parasitics per corner
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
# The last rounds keep wires, so they read the parasitics that the previous routing session wrote
if { [string match final* $::env(ECO_STEPS)] } {
  route_eco::read_extracted [file rootname $::env(ECO_IN)]
} else {
  route_eco::extract [file rootname $::env(ECO_OUT)]
}
route_eco::slack "Route ECO repair on $::env(ECO_IN)"

# Stage: repair, legalise the new cells, global route of the changed nets
route_eco::snapshot
route_eco::freeze
global_route -start_incremental
set_dont_use $::env(ECO_DONT_USE)
# ECO_STEPS: clock (the tree only) or timing (slew, capacitance, setup, hold), one a round
if { $::env(ECO_STEPS) == "clock" } {
  route_eco::split_fanout 8
  route_eco::advance_late_gates $lane_eco_gate_limit $lane_eco_gate_target
  route_eco::split_clock_leaves $lane_eco_clock_slew sg13g2_buf_8
} elseif { $::env(ECO_STEPS) == "timing" } {
  route_eco::repair
} elseif { [string match final* $::env(ECO_STEPS)] } {
  # Last rounds: slow leaves by groups, then the usual repair; the router then keeps every wire
  # that the round did not touch (eco_route.tcl)
  route_eco::strengthen_clock_drivers $lane_eco_clock_slew
  # New leaf buffers only in the rounds final and final6: each one delays its sinks' clock by about
  # 0.25 ns once routed, which the round that adds it cannot see, and the next round repairs the
  # hold that this costs (the lane lost 0.19 ns on a scan hop behind a new buffer in its second
  # round when every round added them). In final6 they go beside the leaves whose earlier buffers
  # legalisation had put across an SRAM (up to 170 ps at typical in the sign-off after final5).
  if { $::env(ECO_STEPS) in {final final6} } {
    route_eco::group_clock_leaves $lane_eco_clock_slew $lane_eco_leaf_radius sg13g2_buf_8
  }
  # Late port registers onto a nearby net that arrives near the median (R10), in final6 so that
  # final7 repairs the hold that the earlier clock costs
  if { $::env(ECO_STEPS) == "final6" } {
    source [file join [file dirname [info script]] port_clock.tcl]
    lane_port_clock::rehang_late $lane_eco_port_window $lane_eco_port_reach
  }
  foreach corner {slow fast} {
    route_eco::electrical_fix $corner $lane_eco_electrical
  }
  route_eco::upsize_slow_stages $::env(ECO_SETUP_MARGIN) 0.5
  route_eco::repair
} else {
  error "Route ECO: ECO_STEPS is clock, timing or final, not '$::env(ECO_STEPS)'"
}
route_eco::unlock_resized
route_eco::settle_new
detailed_placement
check_placement -verbose
route_eco::report_displaced 20
route_eco::thaw
global_route -end_incremental
set changed [route_eco::release_wires]
route_eco::slack "Route ECO repair, before routing (extracted, changed nets estimated)"
set stream [open [file join $::env(RESULTS_DIR) [file rootname $::env(ECO_OUT)].changed] w]
puts $stream $changed
close $stream
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]
