# ECO extraction session (kit update, top route ECO): parasitics of ECO_IN with the session's rules
# (RCX_RULES), one SPEF a corner. The database is not written, because extraction rewrites every wire's encoding.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join $::env(FLOW_COMMON) eco.tcl]
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
route_eco::extract [file rootname $::env(ECO_SPEF_STEM)]
set label [expr { [info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "Kit ECO" }]
route_eco::slack "$label: $::env(ECO_IN) extracted"
