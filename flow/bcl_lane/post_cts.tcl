# Lane, after the clock tree: SRAM clocks hung on the tree early (sram_clock.tcl), then the common
# hook (the SDC again, timing repair, legalisation)
source [file join [file dirname [info script]] sram_clock.tcl]

# Stage: long leaf wires of the tree split. A gated clock with about a hundred registers spread over
# the lane gets no sink clustering, and its last H-tree level drove flops up to 500 um away
# (607 ps of clock slew at typical in the first routed lane's sign-off run).
proc lane_split_clock_wires { } {
  if { ![info exists ::env(LANE_CLOCK_WIRE_MAX)] || $::env(LANE_CLOCK_WIRE_MAX) == "" } {
    return
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(LANE_CLOCK_WIRE_MAX)
  detailed_placement
}
lane_split_clock_wires

# Stage: SRAM clocks on the tree
lane_sram_clock::attach_all
lane_sram_clock::report [file join $::env(REPORTS_DIR) lane_sram_clock_cts.tsv]
set ::lane_sram_input_buffers [lane_sram_clock::input_buffers]

# Stage: the SDC again, repair, legalisation
source [file join $::env(FLOW_COMMON) post_cts.tcl]

# Stage: what the repair left on the SRAM inputs
lane_sram_clock::report [file join $::env(REPORTS_DIR) lane_sram_clock.tsv]
utl::info FLW 952 [format "Buffers on SRAM inputs: %d before repair, %d after" \
  $::lane_sram_input_buffers [lane_sram_clock::input_buffers]]
