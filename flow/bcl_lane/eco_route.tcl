# Lane route ECO, routing session (make lane-eco): detailed route of ECO_IN from its guides, antenna
# repair, then extracted slack; writes ECO_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
source [file join $::env(FLOW_COMMON) eco.tcl]
source [file join [file dirname [info script]] layer_capacity.tcl]

# Stage: detailed route and antennas
set stem [file rootname $::env(ECO_OUT)]
# The last rounds keep every wire that the repair session left: it released the nets that it touched
if { ![string match final* $::env(ECO_STEPS)] } {
  route_eco::release_all_wires
}
# At most 20 iterations: in the first ECO run one violation stayed from the 8th to the 60th, whose
# stubborn-tile passes took over 8 minutes each
detailed_route -output_drc [file join $::env(REPORTS_DIR) ${stem}_drc.rpt] -droute_end_iter 20 -verbose 1
route_eco::antennas [file join $::env(REPORTS_DIR) ${stem}_antenna_drc.rpt]
if { ![design_is_routed] } {
  error "Route ECO: the design has unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]

# Stage: extracted slack after the round
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
route_eco::extract $stem
route_eco::slack "Route ECO after $stem"
