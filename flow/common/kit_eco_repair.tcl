# Late kit update, repair session (make lane-kit-eco, top-kit-eco): on the closed routed database,
# swap banned cells, read parasitics extracted with the updated rules, repair with the ban in force,
# legalise only new and resized cells and update the global route. Writes ECO_OUT for
# kit_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
source [file join $::env(FLOW_COMMON) eco.tcl]
set ::route_eco::buffer_macro_outputs 1
# A leaf group or a driver's buffer (within its limit) with no free place on its SRAM's side is
# left out. Set at the group's centre in the full band between banks 0 and 1, the lane's first
# round had two leaf buffers and five drivers' buffers legalised 220 to 325 um away across bank 0
# (299 ps of clock slew at slow, setup -1.383 ns after round 2). New cells do not slide their
# neighbours here: with slides up to 240 um the first round's route began at 4,687 violations and
# stayed at 76 in one tile for over 40 minutes.
set ::route_eco::skip_unplaced_groups 1
if { [info exists ::env(ECO_GRT_TCL)] && $::env(ECO_GRT_TCL) != "" } {
  source $::env(ECO_GRT_TCL)
}

# Updated layer RC, for the wires that the repair adds
source $::env(KIT_LAYER_RC)

set stream [open $::env(KIT_BANNED)]
set banned [split [string trim [read $stream]] "\n"]
close $stream
if { [llength $banned] == 0 } {
  error "Kit ECO: the banned list $::env(KIT_BANNED) is empty"
}

# Constraints after the tree, parasitics of the extraction session
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
# Ports held at 0 as in sign-off's functional mode (ECO_CASE_ZERO, top only): with scan_en free,
# its tree into the scan enables is the worst path and stops timing repair
if { [info exists ::env(ECO_CASE_ZERO)] && $::env(ECO_CASE_ZERO) != "" } {
  set_case_analysis 0 [get_ports $::env(ECO_CASE_ZERO)]
}
route_eco::read_extracted [file rootname $::env(ECO_SPEF_STEM)]
route_eco::slack "Kit ECO repair on $::env(ECO_IN) (updated rules)"

# Stage: fill out, banned cells swapped where they stand
remove_fillers
route_eco::snapshot
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $banned } {
    continue
  }
  # A drive-1 cell becomes the drive-2 cell of its kind; no other banned cell has a same-pin twin
  if { ![regexp {^(sg13g2_(buf|inv))_1$} $master -> stem] } {
    error "Kit ECO: no replacement for the banned cell [$inst getName] ($master)"
  }
  $inst swapMaster [[ord::get_db] findMaster ${stem}_2]
  incr swapped
}
utl::info FLW 990 "Kit ECO: $swapped banned instances swapped"

# Stage: repair with the ban, legalise the new cells, global route of the changed nets
route_eco::freeze
global_route -start_incremental
set_dont_use [concat $::env(ECO_DONT_USE) $banned]
route_eco::strengthen_clock_drivers $::env(ECO_CLOCK_SLEW)
# New leaf buffers in the first round only: the next round repairs the hold that their delay costs
if { $::env(ECO_ROUND) == 1 } {
  route_eco::group_clock_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_LEAF_RADIUS) sg13g2_buf_8
}
route_eco::electrical_fix slow $::env(ECO_ELECTRICAL)
# A slow edge on a near-critical path: a stronger cell or a buffer beside it (ECO_SLOW_STAGES, top
# only; its route ECO found repair_timing's estimate 0.3 ns too kind on such nets)
if { [info exists ::env(ECO_SLOW_STAGES)] && $::env(ECO_SLOW_STAGES) } {
  route_eco::upsize_slow_stages 0.1 0.5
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
route_eco::slack "Kit ECO repair, before routing (changed nets estimated)"
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]
