# Lane, after the clock tree: port registers' loads moved on the tree (port_clock.tcl), SRAM clocks
# hung on it early (sram_clock.tcl), then the common hook (the SDC again, timing repair, legalisation)
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Stage: port registers within a window
lane_port_clock::balance [file join $::env(REPORTS_DIR) lane_port_clock.tsv]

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
