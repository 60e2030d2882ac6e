# Late kit update, extraction session: parasitics of ECO_IN with the updated rules (RCX_RULES), one
# SPEF a corner. The database is not written, because extraction rewrites every wire's encoding.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join $::env(FLOW_COMMON) eco.tcl]
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
route_eco::extract [file rootname $::env(ECO_SPEF_STEM)]
route_eco::slack "Kit ECO: $::env(ECO_IN) with the updated rules"
