# ECO routing session (kit update, top route ECO): detailed route of the nets that the repair
# released (every other wire is kept), antennas, fill cells; writes ECO_OUT. Parasitics with the
# session's rules (RCX_RULES) are extracted after the database is written, for a further round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join $::env(FLOW_COMMON) eco.tcl]

set stem [file rootname $::env(ECO_OUT)]
detailed_route -output_drc [file join $::env(REPORTS_DIR) ${stem}_drc.rpt] -droute_end_iter 20 -verbose 1
route_eco::antennas [file join $::env(REPORTS_DIR) ${stem}_antenna_drc.rpt]
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
if { [info exists ::env(ECO_FILL)] && $::env(ECO_FILL) } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]

set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
route_eco::extract $stem
set label [expr { [info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "Kit ECO" }]
route_eco::slack "$label after $stem"
