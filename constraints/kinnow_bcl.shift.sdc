# kinnow_bcl, scan shift: the tester drives every clock port at 25 MHz, in phase
source /opt/signoff/sdc.tcl

set period 40.0
set budget 10.0

# Clocks, each on its own port: axi_clk is not divided from clk in shift
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $period [get_ports axi_clk]
create_clock -name link_clk -period $period [get_ports link_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axi_clk link_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk link_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: scan_en selects the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Shift: test_mode is set for the whole test and passes rst_n straight to the registers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port at 10 ns from the mean register clock arrival of its own domain
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set link_outside [at_mean_arrival link_clk]

set axi_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[6]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[6]}]
set link_inputs [get_ports {call_ready scan_in[7]}]
set link_outputs [get_ports {call_valid call_data[*] scan_out[7]}]
set core_inputs [get_ports {test_mode scan_en rd_valid rd_sof rd_data[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {rd_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$axi_outside -max $budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_input_delay {*}$link_outside -max $budget $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max $budget $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Reset: rst_n is asynchronous to every clock, and test_mode passes it straight to the registers.
# A test program must hold it inactive through every shift, because an asserted reset clears the
# chains, and may change it only while the clocks are stopped; so it has no removal or hold check
# against a shift edge. Its release to every register, the lanes' included, is bounded to one core
# period counted from the port. The launch is the clock's edge at the port, not the mean register
# arrival: -ignore_clock_latency drops the capture side's latency, and a launch at the mean arrival
# would charge the tree's 4.5 ns (slow) against the bound once more.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Call FIFO pointers between clk and link_clk
# In shift, scan_en selects every flop's scan input and each chain holds one clock domain, so no
# data crosses between clk and link_clk: the Gray pointer bits reach only the deselected data
# inputs of the synchronisers' first stages. A hold check between the two trees (about 4.4 ns of
# insertion on clk against 0.9 ns on link_clk at the slow corner in the routed top's sign-off run)
# has no meaning there. Setup between them stays timed at the shift period.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
# The same for the write pointer bits, from clk into the link_clk synchronisers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
