# Top route ECO, before its rounds: the routed top onto the final lane's LEF, so that the rounds'
# detailed routes see the routed lane's obstructions. The top is routed on the lane's views after
# its tree, whose obstructions end 2.4 um inside the lane's sides, the routed lane's 0.335 um inside
# them; top wires in between short with the lane (two Metal3 shorts at u_lane3's wf_ready pin in
# the top's sign-off of run 4). Rewrites ECO_IN.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join [file dirname [info script]] final_lane_view.tcl]
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_IN)]
