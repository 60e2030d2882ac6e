# Kinnow-BCL lane partition after the late kit update: sign-off configuration of the ECO
include = "signoff/bcl_lane.limits.toml"
design = "designs/bcl_lane.json"

# The closed lane and the ECO's flow variant (-D closed=NAME, -D variant=NAME)
[vars]
closed = "base"
variant = "eco"

# The ECO leaves the RTL and its synthesis alone, so equivalence is proved against the closed
# lane's synthesised netlist
[files]
synth = "build/flow/results/ihp-sg13g2/bcl_lane/$closed/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bcl_lane/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bcl_lane/$variant/6_final.gds"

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
# standard cells that keep their place (95%) is measured by make lane-eco-check, with SRAMs, pins
# and outline. No exception is listed.
[frozen]
start = "build/flow/results/ihp-sg13g2/bcl_lane/$closed/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "late kit update by ECO on the closed lane: banned cells are swapped and timing is repaired for the higher wire capacitance, with ports, pins and outline unchanged (Kinnow-BCL hand-off sheet, late kit update)"

[[mode]]
name = "func"
sdc = "constraints/bcl_lane.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/bcl_lane.shift.sdc"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement; the RTL ties scan_out low"

# Lane port budgets: half the period on each side of the boundary, because the
# top registers every lane port next to the lane's pins as well
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Inputs and outputs that the specification fixes wider than the lane uses
[[allow]]
what = "unread_input"
names = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the four configuration layouts use bits 27:0; bits 31:28 are reserved (Kinnow-BCL interface, lane ports)"

[[allow]]
what = "unread_input"
names = ["cl_data[16]", "cl_data[17]", "cl_data[18]", "cl_data[19]"]
reason = "centroid intensity is 12.4 fixed point and the classifier compares integer parts only (Kinnow-BCL specification, classifier)"

[[allow]]
what = "constant_output"
names = ["ft_intensity[10]", "ft_intensity[11]"]
reason = "the intensity feature is the photon total of four 8-bit gates, at most 1,020, in the interface's 12-bit field"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset is synchronous and comes from the top, which bypasses its own synchronisers in test mode; the lane keeps the port so that every partition has the same test interface"
