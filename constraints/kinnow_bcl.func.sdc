# kinnow_bcl, functional mode: core clock at 117.6 MHz, AXI at half of it, link clock asynchronous
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.5 [get_ports clk]
# axi_clk arrives from outside as clk divided by two, with its rising edges on every other clk
# rising edge, so paths between the two domains are timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]

set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -setup 0.51 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk link_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The flow leaves scan_en and test_mode free (SDC_FREE_TEST_PORTS = 1), so that shift paths get
# hold repair and the reset bypass gets buffered like any other net. Held at 0, the bypass gate's
# output is a constant that repair_design passes over.
if { !([info exists ::env(SDC_FREE_TEST_PORTS)] && $::env(SDC_FREE_TEST_PORTS)) } {
  # Functional operation: no shift, and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation: no reset bypass, which is timed in the shift mode
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow only: both modes hold scan_en constant, so no path from it is ever timed at sign-off.
  # Timed here at the core period, its tree across the strip read -1.9 ns at 209 scan enables
  # after the clock tree, and repair_timing spent its passes there.
  set_false_path -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Readout, south edge: 5.5 ns of the period are spent across the pixel array
set core_outside [at_mean_arrival clk]
set readout_inputs [get_ports {rd_valid rd_sof rd_data[*]}]
set_input_delay {*}$core_outside -max 5.5 $readout_inputs
set_input_delay {*}$core_outside -min 0.0 $readout_inputs
set_output_delay {*}$core_outside -max 5.5 [get_ports rd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rd_ready]

# AXI4-Lite, west edge
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$axi_outside -max 7.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Call stream, east edge
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 4.0 [get_ports call_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports call_ready]
set_output_delay {*}$link_outside -max 4.0 [get_ports {call_valid call_data[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {call_valid call_data[*]}]

# Test ports
# scan_en and test_mode are held by case analysis here, and the scan ports carry nothing while
# scan_en is low. They still get a quarter of their clock's period outside, as in shift mode,
# so that the paths the flow times with scan_en free are not given the whole period.
# Chains 0 to 5 are on clk, chain 6 on axi_clk and chain 7 on link_clk.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 2.125 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 2.125 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 4.25 [get_ports {scan_in[6]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$axi_outside -max 4.25 [get_ports {scan_out[6]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$link_outside -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# Reset: rst_n is asynchronous to every clock. While test_mode is low it reaches only the three
# reset synchronisers, whose release is bounded to one core period; its assertion has no hold check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Call FIFO pointers between clk and link_clk
# The only paths between the two clocks are the Gray pointer bits, each into the first stage of a
# two-stage synchroniser in the other domain (rst_n, bounded above, also reaches the link reset
# synchroniser). Their delay is bounded to one core period so that a pointer's bits arrive within
# one capture edge of each other; hold between unrelated clocks has no meaning. The FIFO's read data
# has no timing path between the clocks, since the macro has no arc from one port to the other.
# The exceptions name the clocks, not the synchroniser pins, because the flow rebuilds every flop
# as its scan twin and an exception on a rebuilt pin would widen to all paths from the clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
