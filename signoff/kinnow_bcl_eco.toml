# Kinnow-BCL top level after the late kit update: sign-off configuration of the ECO
include = "signoff/kinnow_bcl.limits.toml"
design = "designs/kinnow_bcl.json"

# The closed top, the ECO's flow variant, and the lane's flow variant whose views and GDS the top
# holds (-D closed=NAME, -D variant=NAME, -D lane=NAME)
[vars]
closed = "base"
variant = "eco"
lane = "eco"

# The ECO leaves the RTL and its synthesis alone, so equivalence is proved against the closed
# top's synthesised netlist
[files]
synth = "build/flow/results/ihp-sg13g2/kinnow_bcl/$closed/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kinnow_bcl/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kinnow_bcl/$variant/6_final.gds"

# Updated extraction rules: Metal1 to Metal5 capacitance +10% (make kit-update-files)
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"
[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"
[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# Placement is not frozen: the ECO resizes and adds cells and legalises them, and the share of
# standard cells that keep their place (95%) is measured by make top-eco-check, with the SRAMs,
# the four lanes, pins and outline. The lanes keep their outline and pins in their own ECO, so
# the top holds the same macro. No exception is listed.
[frozen]
start = "build/flow/results/ihp-sg13g2/kinnow_bcl/$closed/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "late kit update by ECO on the closed top: banned cells are swapped and timing is repaired for the higher wire capacitance on the lane's ECO views, with ports, pins and outline unchanged (Kinnow-BCL hand-off sheet, late kit update)"

[[mode]]
name = "func"
sdc = "constraints/kinnow_bcl.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/kinnow_bcl.shift.sdc"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Inside each lane
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The hardened lane, placed four times, from the lane's ECO and its own sign-off run
[[macro]]
name = "bcl_lane"
report = "build/signoff/bcl_lane_eco/report.json"
lef = "build/flow/results/ihp-sg13g2/bcl_lane/$lane/bcl_lane.lef"
gds = "build/flow/results/ihp-sg13g2/bcl_lane/$lane/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/bcl_lane/$lane/bcl_lane_slow.lib", typical = "build/flow/results/ihp-sg13g2/bcl_lane/$lane/bcl_lane_typ.lib", fast = "build/flow/results/ihp-sg13g2/bcl_lane/$lane/bcl_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "one asynchronous reset for all three domains, released by a two-stage synchroniser in each"

[[crossing]]
scheme = "synchroniser"
from = ["u_call_write.write_gray", "u_call_read.read_gray"]
reason = "call FIFO pointers cross as Gray codes through two-stage synchronisers"

# The call FIFO's words cross inside RM_IHPSG13_2P_512x32 (port A on clk, port B on link_clk),
# which the crossings check does not see: in the netlist port B's data is launched on link_clk and
# no path joins the two ports, so no [[crossing]] entry can name them. The read is qualified by the
# synchronised write pointer; the bench compares every call with link_clk periods of 4, 10 and 25 ns.

# Coverage points that no input reaches
[[coverage.exclude]]
module = "bcl_top_update"
text = ["default: begin"]
reason = "no input leads to an unused engine state code"

[[coverage.exclude]]
module = "bcl_top_ingest"
text = ["default: begin"]
reason = "no input leads to an unused frame control state code"

[[coverage.exclude]]
module = "bcl_top_adapt"
text = ["default: begin"]
reason = "no input leads to an unused close state code"

[[coverage.exclude]]
module = "bcl_top_axi"
text = ["default: begin"]
reason = "no input leads to an unused slave state code"

[[coverage.exclude]]
module = "bcl_top_update"
text = ["if (centroid_grant) begin"]
reason = "the engine has the first claim on the centroid port, so its request is granted in the cycle it is made"

[[coverage.exclude]]
module = "bcl_top_update"
text = ["entry_region_q[0] <= entry_valid_q[1]", "entry_shift_q[0]  <= entry_valid_q[1]", "if (entry_valid_q[0]) begin"]
reason = "the second queue entry never fills: a region takes at least 256 cycles in each lane and an update about 100, only a flush closes a region early, and the next frame waits for that update"

[[coverage.exclude]]
module = "bcl_top_update"
text = ["assign table_index = count_q > 16'd256"]
reason = "a class counts at most the 256 records of its region"

[[coverage.exclude]]
module = "bcl_top_update"
text = ["assign mean      = mean_wide > 29'd65535"]
reason = "the largest mean is 4,095 x 16 plus one rounding unit, below 65,535"

[[coverage.exclude]]
module = "bcl_top_update"
text = ["if (result < 19'sd0) begin", "end else if (result > 19'sd65535) begin"]
reason = "a rounded step lands between the centroid and the mean, both within 0 to 65,535"

[[coverage.exclude]]
module = "bcl_top_ingest"
text = ["if (!parity_busy) begin"]
reason = "a whole frame of 4,096 beats lies between two frames of one parity, and a short frame or a start first drains the lanes"

[[coverage.exclude]]
module = "bcl_top_axi"
text = ["end else if (config_write) begin"]
reason = "the register file clock runs only for a configuration write, or with scan_en in shift"

[[coverage.exclude]]
module = "bcl_top_call_read"
text = ["default: begin"]
reason = "the output stage clock runs only for a returning read or a pop, or with scan_en in shift"

[[coverage.exclude]]
module = "bcl_top_call_read"
text = ["if (entry1_valid_q) begin"]
reason = "reads are issued only while the stage and the reads in flight hold fewer than two calls, so the stage has room when a read returns"

# Functional mode, test ports: a quarter of the fastest clock's period outside, although they
# carry nothing while scan_en and test_mode are held at 0
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional mode, every other port: clocks, rst_n (bounded by its maximum delay), test_mode
# and scan_en
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Port bits that the specification fixes and the block does not use
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (Kinnow-BCL interface, AXI4-Lite register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only (Kinnow-BCL interface, AXI4-Lite), so bit 0 of each response is 0"
