# Top, after global routing and the flow's repair: setup in the functional mode as sign-off times
# it, then slew, capacitance and fanout once more, then hold.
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
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
}

# Both repairs above come after the flow's last hold repair, and the first one holds scan_en at 0,
# where it cannot see the scan inputs' hold. The flow's hold repair at this stage also gives up
# (RSZ-0064) and keeps only the buffers of its best pass, because an SRAM data input that it
# cannot fix sets the worst slack: the landed top left 175 endpoints below the margin so.
# A bare scan hop from an accumulator set's gated tree read +0.079 ns here and -0.008 ns in that
# top's sign-off, whose extraction put the set's branch 0.13 ns earlier at the fast corner. So
# every scan input below GRT_HOLD_MARGIN gets one buffer of its own; the scan paths have the
# shift period for setup.
proc top_buffer_scan_hops { } {
  estimate_parasitics -global_routing
  set hops {}
  foreach pin [get_pins -quiet */SCD] {
    if { [get_property $pin slack_min] < $::env(GRT_HOLD_MARGIN) } {
      lappend hops $pin
    }
  }
  global_route -start_incremental
  foreach pin $hops {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location $location -buffer_name scan_hold
  }
  detailed_placement
  global_route -end_incremental
  utl::info FLW 966 "Scan inputs below [format %.2f $::env(GRT_HOLD_MARGIN)] ns of hold: [llength $hops], one buffer each"
}

# Stage: functional setup, electrical repair, scan hops; worst slack after all three with scan_en free
set_dont_use $::env(DONT_USE_CELLS)
top_repair_functional_setup
top_repair_design_after_timing
suppress_message RSZ 69
top_buffer_scan_hops
unsuppress_message RSZ 69
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
