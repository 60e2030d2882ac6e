# Top, after global routing and the flow's repair: setup in the functional mode as sign-off times
# it, then slew, capacitance and fanout once more.
# The flow's SDC leaves scan_en free so that shift paths get hold repair; its worst setup paths are
# then scan_en's tree into the scan enables (-0.59 ns), which the functional mode holds at 0, and
# repair stopped on them with real paths left at -0.40 ns (top global route of this RTL, slow).
# Timing repair also removes and moves buffers that the first repair_design had placed; the first
# routed top kept a 2.8 mm reset-release net on a nand2_1 (6.1 ns of slew at slow) and lane
# configuration nets of 0.8 pF on buf_2 (sign-off electrical).
proc top_repair_functional_setup { } {
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental
  unset_case_analysis [get_ports scan_en]
}

proc top_repair_design_after_timing { } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  detailed_placement
  global_route -end_incremental
}

# Stage: functional setup, then electrical repair; worst slack after both with scan_en free
set_dont_use $::env(DONT_USE_CELLS)
top_repair_functional_setup
top_repair_design_after_timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
