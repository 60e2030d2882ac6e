# Kinnow-BCL lane partition: limits from the specification (partition hand-off sheet).
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the lane estimate of 17,000 cells

[limits]
ir_drop_pct = 2                    # the lane's share of the block's 3% per rail; the top's share is 1%

[[corner]]
name = "slow_1p08V_125C"           # setup at 1.08 V, 125 C
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"           # hold also at fast
role = "fast"

[[timing.clock]]
name = "clk"                       # core, 117.6 MHz
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]     # hold 50 ps, setup 3% of the period
[[timing.clock]]
name = "*"                         # scan shift, 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # lane grid on Metal5 and TopMetal1

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: placed cells of the frozen RTL (522,200 um2) at 52% of the free
max = 1650000                      # area, plus four 512x64 SRAMs, their halos and the core margin
