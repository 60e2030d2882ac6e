# Lane partition bcl_lane: OpenROAD-flow-scripts configuration
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common/ihp.mk)
LANE_FLOW = $(PROJECT_DIR)/flow/bcl_lane

# Eight threads, fixed so that runs repeat
export NUM_CORES = 8

# The kit update bans every delay cell, drive-1 buffer and inverter: none in synthesis, none in
# repair. Hold is met by the clock schedule and drive-2 buffers.
LANE_BANNED_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                    sg13g2_buf_1 sg13g2_inv_1
override export DONT_USE_CELLS += $(LANE_BANNED_CELLS)
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

export DESIGN_NAME = bcl_lane
export DESIGN_NICKNAME = bcl_lane

# RTL: the lane and the common wrappers it uses
LANE_RTL_DIR ?= $(PROJECT_DIR)/rtl/lane
LANE_COMMON_RTL = bcl_clock_gate.sv bcl_sram_512x64.sv
export VERILOG_FILES = $(sort $(wildcard $(LANE_RTL_DIR)/*.sv)) \
                       $(addprefix $(PROJECT_DIR)/rtl/common/,$(LANE_COMMON_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/bcl_lane.func.sdc
# SDC_FILE is gone after synthesis; the tree hook reads this one
export SDC_FLOW_FILE = $(SDC_FILE)

# Well-state SRAMs, four per lane
LANE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lef,$(LANE_SRAMS))
export ADDITIONAL_GDS = $(call sram_gds,$(LANE_SRAMS))
export ADDITIONAL_LIBS = $(call sram_slow_lib,$(LANE_SRAMS))
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(LANE_SRAMS))
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(call sram_fast_lib,$(LANE_SRAMS))
export TYP_LIB_FILES = $(STDCELL_TYP_LIB) $(call sram_typ_lib,$(LANE_SRAMS))
export LIB_FILES = $(SLOW_LIB_FILES)

# Flat synthesis: against keeping the units as modules it took the lane from 40,600 cells
# (537,000 um2) to 22,600 (388,000 um2) and from +0.82 to +1.30 ns of slack before placement.
# Cell names keep their unit's path (u_ring.*) either way.
export SYNTH_HIERARCHICAL = 0

# Floorplan: size, SRAM column, pins, rows and grid from the lane plan
# Core height agreed with the top (die 957.60 x 1,655.64 um): the top's outline is built on it
export LANE_CORE_HEIGHT ?= 1648.08
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.4 4.0
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(LANE_FLOW)/blockages.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/padding.tcl

# Clock tree: SRAM clock pins off the tree, then hung on it about 1.1 ns early (R14); then the
# SDC again and timing repair (common post_cts.tcl, sourced by the lane's hook)
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
# The tree's nets at default width and spacing: with the root's double-spaced rule the channels
# beside the SRAMs overflowed 487 times more at global route (4_cts.odb, 1,788 against 1,301)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
# Layer capacities, padding and a diode at each input port
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl
# No timing repair at global route: hold there missed on 1,101 endpoints (-0.25 ns at fast, global-route
# parasitics of 4_cts.odb), and the repair's buffers overflowed the channels (GRT-0232). The routed
# lane is repaired after detailed routing by the project's ECO stage (make lane-eco).
export SKIP_INCREMENTAL_REPAIR = 1
# ECO margins of 0.05 ns for setup and hold: the ECO routes the whole lane again, and that moved
# the extracted slack of the first ECO round by about 0.03 ns (setup +0.005 before the route, -0.022
# after). At the flow's hold margin of 0.08 ns, drive-2 buffers alone (no delay cells) stopped at
# -0.169 ns after 1,471 buffers in an early ECO.
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0.05
# Before the final report: supply pins of dont_touch cells connected
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/supply_connect.tcl
