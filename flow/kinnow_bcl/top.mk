# Top level (kinnow_bcl) through OpenROAD-flow-scripts

TOP_FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_DIR := $(abspath $(TOP_FLOW_MK_DIR)/../..)
TOP_NUM_CORES ?= 4
# Detailed routing, most of the top's run time, on eight threads (pinned, so that it repeats)
TOP_ROUTE_CORES ?= 8
TOP_WORK_HOME = $(or $(WORK_HOME),$(TOP_PROJECT_DIR)/build/flow)
TOP_RESULTS = $(TOP_WORK_HOME)/results/ihp-sg13g2/kinnow_bcl/$(or $(FLOW_VARIANT),base)
TOP_REPORTS = $(TOP_WORK_HOME)/reports/ihp-sg13g2/kinnow_bcl/$(or $(FLOW_VARIANT),base)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_FLOW_MK_DIR)/config.mk NUM_CORES=$(TOP_NUM_CORES)

.PHONY: top-synth top-floorplan top-place top-report top-capacitance top-images top-grt-images \
        top-route top-final top-route-images top-clean top-closure

top-synth:
	TMPDIR=/tmp $(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-report: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_MK_DIR)/place_report.tcl RUN_LOG_NAME_STEM=top_place_report run

# Slack of the ten worst paths with 10% more wire capacitance on Metal1 to Metal5
top-capacitance: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_MK_DIR)/capacitance_study.tcl RUN_LOG_NAME_STEM=top_capacitance run

top-images: top-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_DIR=$(TOP_REPORTS) \
	  openroad -gui -exit $(TOP_FLOW_MK_DIR)/images.tcl

# One stage (CLOSURE_STAGE: 3_place, 4_cts or 5_1_grt) in sign-off's modes, with their case
# analysis: functional setup at slow, hold at fast, shift at slow; top_closure_*.txt in the reports
CLOSURE_STAGE ?= 5_1_grt
CLOSURE_RUNS = func:slow func:fast shift:slow

top-closure:
	$(foreach run,$(CLOSURE_RUNS),CLOSURE_STAGE=$(CLOSURE_STAGE) \
	  CLOSURE_MODE=$(word 1,$(subst :, ,$(run))) CLOSURE_CORNER=$(word 2,$(subst :, ,$(run))) \
	  $(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_MK_DIR)/closure_timing.tcl \
	  RUN_LOG_NAME_STEM=top_closure_$(CLOSURE_STAGE)_$(subst :,_,$(run)) run &&) true

# The globally routed top with the router's congestion map (the database is routed again)
top-grt-images:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/5_1_grt.odb IMAGE_DIR=$(TOP_REPORTS) \
	  FLOW_COMMON=$(TOP_PROJECT_DIR)/flow/common MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -gui -exit $(TOP_FLOW_MK_DIR)/grt_images.tcl

# Detailed routing and fill cells; then metal fill, the final report and the GDS with the lanes'
# layout (LANE_GDS in config.mk). Both start from the stage before them, as ORFS tracks it.
top-route:
	$(TOP_ORFS) grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

# ORFS takes 6_report.log as the final report's target, so a report that failed (a run before the
# final lane views existed) would stand as done and the GDS merge then finds no 6_final.def
TOP_LOGS = $(TOP_WORK_HOME)/logs/ihp-sg13g2/kinnow_bcl/$(or $(FLOW_VARIANT),base)
top-final:
	if [ ! -f $(TOP_RESULTS)/6_final.def ]; then rm -f $(TOP_LOGS)/6_report.log; fi
	$(TOP_ORFS) finish

# The routed top, and the global router's congestion map over it (the database is routed
# globally again in the picture's session only, with the reserve of pre_global_route.tcl)
top-route-images:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_DIR=$(TOP_REPORTS) \
	  FLOW_COMMON=$(TOP_PROJECT_DIR)/flow/common MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -gui -exit $(TOP_FLOW_MK_DIR)/route_images.tcl
	cp $(TOP_REPORTS)/top_route_die.png $(TOP_PROJECT_DIR)/runs/kinnow_bcl/route.png
	cp $(TOP_REPORTS)/top_route_congestion_die.png $(TOP_PROJECT_DIR)/runs/kinnow_bcl/route_congestion.png

top-clean:
	$(TOP_ORFS) clean_all
