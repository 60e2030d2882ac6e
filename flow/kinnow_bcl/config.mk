# Top level kinnow_bcl: OpenROAD-flow-scripts configuration
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common/ihp.mk)
TOP_FLOW = $(PROJECT_DIR)/flow/kinnow_bcl

# The kit update bans every delay cell, drive-1 buffer and inverter: none in synthesis, none in
# repair. Hold is met by the clock schedule and drive-2 buffers.
TOP_BANNED_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                   sg13g2_buf_1 sg13g2_inv_1
override export DONT_USE_CELLS += $(TOP_BANNED_CELLS)
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

export DESIGN_NAME = kinnow_bcl
export DESIGN_NICKNAME = kinnow_bcl
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# RTL: the lane is hardened, so its RTL is read for its ports only and kept as a black box
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = bcl_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
# The update engine's reciprocal table (256 words of 25 bits) is a ROM and becomes logic.
export SYNTH_MEMORY_MAX_BITS = 8192
export SDC_FILE = $(PROJECT_DIR)/constraints/kinnow_bcl.func.sdc
# SDC_FILE is gone after synthesis; the tree hook reads this one
export SDC_FLOW_FILE = $(SDC_FILE)

# Lane views after the lane's tree (make lane-abstract-cts), so that the top starts before the lane
# is routed. Sign-off reads the final lane's views and GDS.
export LANE_ABSTRACT_DIR ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/base/abstract_cts
LANE_LEF = $(LANE_ABSTRACT_DIR)/bcl_lane.lef

# Top SRAMs: class sums, centroids, call FIFO
SUMS_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
CENTROID_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
FIFO_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAMS = $(SUMS_SRAM) $(CENTROID_SRAM) $(FIFO_SRAM)

export ADDITIONAL_LEFS = $(call sram_lef,$(TOP_SRAMS)) $(LANE_LEF)
# The GDS merge puts the routed lane's layout in place of its abstract
LANE_GDS ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/base/6_final.gds
export ADDITIONAL_GDS = $(call sram_gds,$(TOP_SRAMS)) $(LANE_GDS)
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_SRAMS)) $(LANE_ABSTRACT_DIR)/bcl_lane_slow.lib
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(call sram_fast_lib,$(TOP_SRAMS)) $(LANE_ABSTRACT_DIR)/bcl_lane_fast.lib
export TYP_LIB_FILES = $(STDCELL_TYP_LIB) $(call sram_typ_lib,$(TOP_SRAMS)) $(LANE_ABSTRACT_DIR)/bcl_lane_typ.lib
# Synthesis reads the cells and SRAMs at slow, and the lane's well-state SRAM so that the lane's
# RTL elaborates. It keeps the lane as the RTL's black box, not the abstract's, whose Liberty cell
# lacks the RTL's parameter. OpenROAD reads the corner lists above.
export LIB_FILES = $(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(TOP_SRAMS) RM_IHPSG13_1P_512x64_c2_bm_bist)

# Floorplan: the outline follows from the lane abstract; die, lanes, SRAMs and pins come from one plan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Routing layers without reserve until global routing: the placer reads the database's layer
# adjustments (fastroute.tcl); the router's reserve is set before global routing
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Placement
# The strip is filled to about two thirds once scan is in, so the target density follows the
# placer's lower bound rather than a fixed figure.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/padding.tcl
# Before repair_design: a buffer tree on each domain's reset and a driver below each lane pin of a
# net into several lanes (fanout_trees.tcl, which also pads)
export PRE_RESIZE_TCL = $(TOP_FLOW)/fanout_trees.tcl
# Extraction puts about 0.29 fF/um on the top's signal wires against the flow's 0.17, so
# repair_design leaves room for the difference
export CAP_MARGIN = 40
export SLEW_MARGIN = 30
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100
# The detailed placement optimiser ignores the drive-1 padding and fails the placement check
export ENABLE_DPO = 0

# Clock tree: lane pins early by the lanes' insertion delay, SRAMs and readout registers on
# their own taps (clock_tree.tcl), then the SDC again and timing repair
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
# Before global routing: the router's reserve and an antenna diode at each lane and SRAM input and
# beside each gate that a lane or SRAM output drives (pre_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# After the flow's repair at global route: repair_design once more
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
# There, every scan input with less hold than this gets a buffer of its own: HOLD_SLACK_MARGIN and
# the 0.09 ns that a scan hop lost between global-route parasitics and sign-off's extraction at fast
export GRT_HOLD_MARGIN = 0.17
# Before detailed routing: antenna repair on the global routes with a 30% margin
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# Final report: the lanes onto the final lane's LEF, which sign-off reads
export LANE_FINAL_LEF ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/base/bcl_lane.lef
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_lane_view.tcl
