# Kinnow-BCL top level: limits from the specification (partition hand-off sheet).
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the top's own estimate of 12,000 cells (lanes excluded)

[limits]
ir_drop_pct = 3                    # static drop per rail; the top's share at the lanes' supply pins is budgeted at 1%

[[corner]]
name = "slow_1p08V_125C"           # setup at 1.08 V, 125 C
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"           # hold also at fast
role = "fast"

[timing]
max_delay_ns = 8.5                 # bound on the link crossing and the asynchronous reset: one core period

[[timing.clock]]
name = "clk"                       # core, 117.6 MHz
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]     # hold 50 ps, setup 3% of the period
[[timing.clock]]
name = "axi_clk"                   # AXI4-Lite, core divided by two, synchronous
modes = ["func"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.51]
[[timing.clock]]
name = "link_clk"                  # output serializer, asynchronous to core
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "*"                         # scan shift, 25 MHz, every clock port
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "rd_*"                      # readout bus, south edge: the readout multiplexer sits across the pixel array
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]             # rd_ready
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "call_*"                    # call stream, east edge, of the 10 ns link period
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "s_axi_*"                   # AXI4-Lite, west edge, of 17 ns
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "*"                         # scan shift: a quarter of the 40 ns tester period at every port
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # top grid on Metal5, TopMetal1 and TopMetal2

[[goal]]
figure = "bench_frames_per_s"      # 'FIGURE frames_per_s X' from the workload run: sustained over all 8,192 wells
min = 9000

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: the 2:1 rectangle around four lanes 20 um apart over a strip of
max = 7850000                      # at least 280 um; the top's own cells at 54% of its free area would need less than that
