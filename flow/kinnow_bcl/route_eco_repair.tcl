# Top route ECO, repair session (make top-route-eco): on the routed top, with the kit's own rules,
# repair what extraction shows after detailed routing: clock leaf slew, capacitance, and setup and
# hold in the functional mode; in round 4 also the boundary clock window (port_window.tcl). Only new
# and resized cells move. Writes ECO_OUT for kit_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join $::env(FLOW_COMMON) eco.tcl]
source [file join [file dirname [info script]] pre_global_route_capacity.tcl]
set ::route_eco::buffer_macro_outputs 1
# From round 3: resizing across footprints, and 0.1 ns of setup margin. After round 2 the worst
# path (into u_update.mean_lifetime_q) had an o21ai_1 driving 353 um (96 fF, 0.93 ns edge), which
# has no stronger twin, and its estimate of +0.035 ns came out at -0.109 ns once routed.
if { $::env(ECO_ROUND) >= 3 } {
  set ::route_eco::match_footprint 0
  set ::env(ECO_SETUP_MARGIN) 0.1
}

# Fitted layer RC, for the wires that the repair adds
source $::env(KIT_LAYER_RC)

# Constraints after the tree, scan_en and test_mode at 0 as in sign-off's functional mode.
# With scan_en free, its tree into the scan enables is the worst path and stops timing repair.
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
route_eco::read_extracted [file rootname $::env(ECO_SPEF_STEM)]
route_eco::slack "Top route ECO repair on $::env(ECO_IN)"

# Stage: fill out, repair, legalise the new cells, global route of the changed nets
remove_fillers
route_eco::snapshot
route_eco::freeze
global_route -start_incremental
# Round 4: lane pins' delay buffers retuned against the final lane, and the top's port registers
# outside the boundary window moved to a nearby leaf
if { $::env(ECO_ROUND) == 4 } {
  source [file join [file dirname [info script]] port_window.tcl]
  top_port_clock::retune_lanes
  top_port_clock::rehang 200.0
}
route_eco::strengthen_clock_drivers $::env(ECO_CLOCK_SLEW)
if { $::env(ECO_ROUND) == 1 } {
  route_eco::group_clock_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_LEAF_RADIUS) sg13g2_buf_8
}
route_eco::electrical_fix slow $::env(ECO_ELECTRICAL)
# From round 3: a slow edge on a near-critical path gets a stronger cell or a buffer beside it
if { $::env(ECO_ROUND) >= 3 } {
  route_eco::upsize_slow_stages $::env(ECO_SETUP_MARGIN) 0.5
}
route_eco::repair
route_eco::unlock_resized
route_eco::settle_new
detailed_placement
check_placement -verbose
route_eco::report_displaced 20
route_eco::thaw
global_route -end_incremental
route_eco::release_wires
route_eco::slack "Top route ECO repair, before routing (changed nets estimated)"
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]
