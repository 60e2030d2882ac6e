# Kinnow-BCL physical flow: OpenROAD-flow-scripts for each level, results under build/flow.
#   make lane-synth | lane-floorplan | lane-place | lane-cts | lane-route | lane-final | lane-abstract
#   make lane-reports       placed-lane reports and picture into runs/bcl_lane
#   make top-STAGE          the top level (flow/kinnow_bcl/top.mk)

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_HOME PDK_ROOT WORK_HOME
# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

PLATFORM = ihp-sg13g2
FLOW_VARIANT = base
OPENROAD ?= openroad
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME)

# Lane partition
LANE_CONFIG = $(PROJECT_DIR)/flow/bcl_lane/config.mk
LANE = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG)
LANE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(FLOW_VARIANT)
LANE_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/bcl_lane/$(FLOW_VARIANT)
LANE_RUNS = $(PROJECT_DIR)/runs/bcl_lane
# $(call lane_script,SCRIPT,DATABASE[,OPENROAD FLAGS]): a project script on a lane database
lane_script = env LANE_ODB=$(2) LANE_RESULTS=$(LANE_RESULTS) LANE_REPORTS=$(LANE_REPORTS) \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) PROJECT_DIR=$(PROJECT_DIR) \
  $(OPENROAD) -threads 8 -no_init -no_splash $(3) -exit $(PROJECT_DIR)/scripts/$(1)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final lane-final-noeco lane-abstract lane-abstract-cts \
  lane-route-image \
  lane-abstract-placed \
  lane-check lane-reports lane-clean

lane-synth:
	$(LANE) synth

lane-floorplan: lane-synth
	$(LANE) floorplan
	$(call lane_script,check_lane.tcl,2_floorplan.odb)

lane-place: lane-floorplan
	$(LANE) place
	$(call lane_script,check_lane.tcl,3_place.odb)

lane-cts: lane-place
	$(LANE) cts

lane-route: lane-cts
	$(LANE) route

lane-final: lane-eco
	$(LANE) finish

# The routed lane without the route ECO, filled and finished in the flow variant noeco (the lane that
# sign-off judged with -D variant=noeco while the ECO is open)
LANE_NOECO = $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/noeco
lane-final-noeco: lane-route
	mkdir -p $(LANE_NOECO) $(WORK_HOME)/logs/$(PLATFORM)/bcl_lane/noeco $(WORK_HOME)/reports/$(PLATFORM)/bcl_lane/noeco \
	  $(WORK_HOME)/objects/$(PLATFORM)/bcl_lane/noeco
	if [ -f $(LANE_RESULTS)/5_2_route_pre_eco.odb ]; then source=5_2_route_pre_eco.odb; else source=5_2_route.odb; fi; \
	cp -p $(LANE_RESULTS)/1_* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_* $(LANE_RESULTS)/4_* $(LANE_RESULTS)/5_1_grt.* \
	  $(LANE_RESULTS)/mem.json $(LANE_RESULTS)/clock_period.txt $(LANE_NOECO)/ && \
	cp -p $(LANE_RESULTS)/$$source $(LANE_NOECO)/5_2_route.odb && \
	cp -rp $(WORK_HOME)/objects/$(PLATFORM)/bcl_lane/base/. $(WORK_HOME)/objects/$(PLATFORM)/bcl_lane/noeco/
	$(LANE) FLOW_VARIANT=noeco finish

# Route ECO: rounds of a repair session and a routing session (flow/bcl_lane/eco_repair.tcl,
# eco_route.tcl) from the router's 5_2_route.odb, kept as 5_2_route_pre_eco.odb; the last round's
# database becomes 5_2_route.odb, and the flow then fills and finishes it. 5_2_route.eco marks the
# ECO as done for the present 5_2_route.odb.
# Two rounds, each a whole detailed route of the lane (about 25 minutes on eight threads): the first
# edits only the clock tree (fanout, late gates, slow leaves), the second repairs slew,
# capacitance, setup and hold on the routed and extracted tree. Done in one round, the repair timed
# the new tree nets without wires and the routed lane kept hold misses of -0.20 ns; a second round
# of both moved more gates and ended at -0.29 ns.
LANE_ECO_ROUNDS = clock timing
lane_eco_session = $(LANE) RUN_SCRIPT=$(PROJECT_DIR)/flow/bcl_lane/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(3)) \
  ECO_IN=$(2) ECO_OUT=$(3) ECO_STEPS=$(4) run
lane-eco: lane-route
	if [ -f $(LANE_RESULTS)/5_2_route.eco ] && [ ! $(LANE_RESULTS)/5_2_route.odb -nt $(LANE_RESULTS)/5_2_route.eco ]; then \
	  echo "Route ECO up to date"; exit 0; fi; \
	cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_pre_eco.odb; \
	input=5_2_route_pre_eco.odb; \
	for steps in $(LANE_ECO_ROUNDS); do \
	  $(call lane_eco_session,eco_repair,$$input,5_2_eco_$${steps}_repaired.odb,$$steps) || exit 1; \
	  $(call lane_eco_session,eco_route,5_2_eco_$${steps}_repaired.odb,5_2_eco_$${steps}.odb,$$steps) || exit 1; \
	  input=5_2_eco_$${steps}.odb; \
	done; \
	cp $(LANE_RESULTS)/$$input $(LANE_RESULTS)/5_2_route.odb && touch $(LANE_RESULTS)/5_2_route.eco
	$(LANE) route

# Timing views and LEF of a lane stage: $(call lane_views,STAGE,FOLDER) writes bcl_lane.lef and
# bcl_lane_{fast,typ,slow}.lib of results STAGE (4_cts, 6_final) into FOLDER. One corner a session:
# with several loaded, the fast view gets the slow clock-to-output. The stage's SDC is read without
# the clock port's driving cell, which write_timing_model would count into every arc. The flow reads
# the copy STAGE_STEM.* (its stage number first, so that the flow finds its parasitics). A LEF whose
# content is unchanged keeps its old file, so that the top's flow, which depends on it, is not run
# again from synthesis for a date.
LANE_VIEW_STEM = _views
define lane_views
	mkdir -p $(2)
	ln -sf $(LANE_RESULTS)/$(1).odb $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).odb
	if [ -f $(LANE_RESULTS)/$(1).spef ]; then \
	  ln -sf $(LANE_RESULTS)/$(1).spef $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).spef; fi
	sed -e '/^set_driving_cell .*\[get_ports {clk}\]$$/d' $(LANE_RESULTS)/$(1).sdc \
	  > $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).sdc
	if [ -f $(2)/bcl_lane.lef ]; then cp -p $(2)/bcl_lane.lef $(2)/bcl_lane.lef.before; fi
	for corner in fast typ slow; do \
	  $(LANE) do-generate_abstract CORNERS=$$corner RESULTS_DIR=$(2) \
	    ABSTRACT_SOURCE=$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM) || exit 1; \
	done
	if [ -f $(2)/bcl_lane.lef.before ] && cmp -s $(2)/bcl_lane.lef $(2)/bcl_lane.lef.before; then \
	  mv $(2)/bcl_lane.lef.before $(2)/bcl_lane.lef; echo "Lane LEF unchanged: the old file is kept"; \
	else rm -f $(2)/bcl_lane.lef.before; fi
endef

lane-abstract: lane-final
	$(call lane_views,6_final,$(LANE_RESULTS))

# Views of the lane after the tree, so that the top can start before the lane is routed
LANE_CTS_VIEWS ?= $(LANE_RESULTS)/abstract_cts
lane-abstract-cts: lane-cts
	$(call lane_views,4_cts,$(LANE_CTS_VIEWS))

# Abstract of the placed lane, so that the top can be placed before the lane is routed
lane-abstract-placed: lane-place
	for corner in slow typ fast; do \
	  LANE_CORNER=$$corner $(call lane_script,lane_abstract.tcl,3_place.odb) || exit 1; \
	done

LANE_CHECK_ODB ?= 3_place.odb
lane-check:
	$(call lane_script,check_lane.tcl,$(LANE_CHECK_ODB))

# Placed-lane reports: timing, utilization, wire-capacitance study, congestion, picture
lane-reports: lane-place
	mkdir -p $(LANE_RUNS)
	$(call lane_script,lane_timing.tcl,3_place.odb) > $(LANE_REPORTS)/lane_timing.log
	$(call lane_script,utilization.tcl,3_place.odb) > $(LANE_REPORTS)/lane_utilization.log
	$(call lane_script,wire_cap_study.tcl,3_place.odb) > $(LANE_REPORTS)/lane_wire_cap.log
	$(call lane_script,congestion.tcl,3_place.odb) > $(LANE_REPORTS)/lane_congestion.log
	QT_QPA_PLATFORM=offscreen $(call lane_script,layout_image.tcl,3_place.odb) \
	  > $(LANE_REPORTS)/lane_image.log 2>&1
	cp $(LANE_REPORTS)/lane_timing.txt $(LANE_REPORTS)/lane_utilization.txt \
	  $(LANE_REPORTS)/lane_wire_cap.txt $(LANE_REPORTS)/lane_congestion.txt \
	  $(LANE_REPORTS)/lane_check.txt $(LANE_RUNS)/
	cp $(LANE_RESULTS)/bcl_lane.pin_order.tsv $(LANE_RUNS)/pin_order.tsv
	cp $(LANE_REPORTS)/bcl_lane_3_place.png $(LANE_RUNS)/place.png

# Picture of the final lane into runs/bcl_lane/route.png
lane-route-image: lane-final
	rm -f $(LANE_REPORTS)/bcl_lane_6_final.png
	QT_QPA_PLATFORM=offscreen $(call lane_script,layout_image.tcl,6_final.odb) \
	  > $(LANE_REPORTS)/lane_route_image.log 2>&1
	cp $(LANE_REPORTS)/bcl_lane_6_final.png $(LANE_RUNS)/route.png

lane-clean:
	rm -rf $(LANE_RESULTS) $(LANE_REPORTS) $(WORK_HOME)/logs/$(PLATFORM)/bcl_lane \
	  $(WORK_HOME)/objects/$(PLATFORM)/bcl_lane

# Top level: flow/kinnow_bcl/top.mk may define its own top-* targets, which take precedence;
# any other top-STAGE runs that ORFS stage on the top's configuration.
TOP_CONFIG = $(PROJECT_DIR)/flow/kinnow_bcl/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG)
-include $(PROJECT_DIR)/flow/kinnow_bcl/top.mk

top-%:
	$(TOP) $*

# Every result from committed files, in order: the lane to its final views (route ECO included) and
# picture, the top to GDS on those views and its pictures, sign-off of both levels (recorded), then
# the hierarchy checks. A check that fails does not stop the later ones; each prints its verdict.
.PHONY: results
results: lane-abstract lane-route-image
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-route-images
	-signoff run signoff/bcl_lane.toml --record -j 8 --out $(SIGNOFF_OUT)/bcl_lane
	-signoff run signoff/kinnow_bcl.toml --record -j 12 --out $(SIGNOFF_OUT)/kinnow_bcl
	-$(MAKE) flat-timing
	-$(MAKE) ir-sum

# Landing test: model, benches, coverage and mutants at both levels, the lane through
# placement with its floorplan and scan checks, and each level's constraints by signoff --early
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
LANE_PLACED = $(LANE_RESULTS)/3_place.odb
TOP_SYNTH = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)/1_2_yosys.v

.PHONY: ci ci-function ci-lane-early ci-top-early

ci: ci-function ci-lane-early ci-top-early

ci-function:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/bcl_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lane
	signoff run signoff/kinnow_bcl.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-lane-early: lane-place
	signoff run signoff/bcl_lane.toml -j 4 --early $(LANE_PLACED) --out $(SIGNOFF_OUT)/ci_lane_early

# The top's synthesis reads the lane's abstract
ci-top-early: lane-abstract-placed
	$(MAKE) top-synth
	signoff run signoff/kinnow_bcl.toml -j 4 --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/ci_top_early

# Netlist checks
#   make lane-scan-flush    shift every lane chain; the copy with a broken chain must fail
#   make top-scan-flush     the top's chains, lanes as shift registers of their chain latency
#                           (CHECK_TOP_LANES=netlist simulates the lane netlists instead, about 13 minutes)
#   make reset-x-check      no control output X or Z after reset, RTL and 1_2_yosys.v of both levels
# Each takes the routed database once it exists, else the placed one; scratch under CHECK_WORK.
CHECK_WORK ?= $(PROJECT_DIR)/build/checks
CHECK_TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)
CHECK_LANE_ODB ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb) $(LANE_RESULTS)/3_place.odb)
CHECK_TOP_ODB ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.odb) $(CHECK_TOP_RESULTS)/3_place.odb)
CHECK_TOP_LANES ?= model
# $(call expect_failure,COMMAND,LOG,LINE): passes only if COMMAND exits 1 and prints LINE
expect_failure = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 1 ] && grep -q '$(3)' $(2); then echo "PASS the broken copy fails"; \
  else echo "FAIL the broken copy does not fail as it must (exit $$status)"; exit 1; fi

.PHONY: lane-scan-flush top-scan-flush reset-x-check

lane-scan-flush:
	mkdir -p $(CHECK_WORK)
	python3 $(PROJECT_DIR)/scripts/scan_flush.py --level lane --odb $(CHECK_LANE_ODB) \
	  --work $(CHECK_WORK)/scan_lane
	$(call expect_failure,python3 $(PROJECT_DIR)/scripts/scan_flush.py --level lane --odb $(CHECK_LANE_ODB) \
	  --break --work $(CHECK_WORK)/scan_lane_break,$(CHECK_WORK)/scan_lane_break.log,^FAIL chain 0 )

top-scan-flush:
	mkdir -p $(CHECK_WORK)
	python3 $(PROJECT_DIR)/scripts/scan_flush.py --level top --odb $(CHECK_TOP_ODB) --lane-odb $(CHECK_LANE_ODB) \
	  --lanes $(CHECK_TOP_LANES) --work $(CHECK_WORK)/scan_top
	$(call expect_failure,python3 $(PROJECT_DIR)/scripts/scan_flush.py --level top --odb $(CHECK_TOP_ODB) \
	  --lane-odb $(CHECK_LANE_ODB) --lanes $(CHECK_TOP_LANES) --break --work $(CHECK_WORK)/scan_top_break,$(CHECK_WORK)/scan_top_break.log,^FAIL chain 4 )

reset-x-check:
	mkdir -p $(CHECK_WORK)
	python3 $(PROJECT_DIR)/scripts/reset_x_check.py --work $(CHECK_WORK)
	$(call expect_failure,python3 $(PROJECT_DIR)/scripts/reset_x_check.py --level lane --break wf_ready \
	  --work $(CHECK_WORK),$(CHECK_WORK)/reset_x_break.log,^FAIL bcl_lane wf_ready)

# Hierarchy checks
#   make flat-timing   both levels' netlists as one hierarchy in sta, each mode and corner a session
#   make ir-sum        the top's drop at each lane's supply pins plus the lane's own (design review R12)
#   make top-check     the top's floorplan, pin, layer, utilization, supply and scan targets
# flat-timing and ir-sum read the sign-off output folders of both levels (HIER_TOP_OUT,
# HIER_LANE_OUT). FLAT_*_NETLIST and FLAT_*_SPEF may name other files, such as placed netlists
# with estimated parasitics and FLAT_CLOCKS = ideal before the tree.
HIER_TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)
HIER_REPORTS ?= $(WORK_HOME)/reports/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)
HIER_TOP_OUT ?= $(SIGNOFF_OUT)/kinnow_bcl
HIER_LANE_OUT ?= $(SIGNOFF_OUT)/bcl_lane
FLAT_TOP_NETLIST ?= $(HIER_TOP_OUT)/layout/final.v
FLAT_LANE_NETLIST ?= $(HIER_LANE_OUT)/layout/final.v
# $$corner_name is sign-off's name of the session's corner
FLAT_TOP_SPEF ?= $(HIER_TOP_OUT)/parasitics/$$corner_name.spef
FLAT_LANE_SPEF ?= $(HIER_LANE_OUT)/parasitics/$$corner_name.spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow:slow_1p08V_125C fast:fast_1p32V_m40C
IR_TOP_ODB ?= $(HIER_TOP_RESULTS)/6_final.odb
# Typical-corner parasitics for the PSM fallback; without them it estimates from placement
IR_TOP_SPEF ?= $(wildcard $(HIER_TOP_OUT)/parasitics/typ_1p20V_25C.spef)
TOP_CHECK_ODB ?= $(firstword $(wildcard $(HIER_TOP_RESULTS)/6_final.odb) $(HIER_TOP_RESULTS)/3_place.odb)
hier_env = env PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) LANE_RESULTS=$(LANE_RESULTS)

.PHONY: flat-timing ir-sum top-check

# Every session runs; the target fails after them with the worst exit (2: a check could not run)
flat-timing:
	worst=0; for mode in $(FLAT_MODES); do for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; corner_name=$${pair#*:}; \
	  $(hier_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) \
	    FLAT_REPORT=$(HIER_REPORTS)/flat_timing_$${mode}_$${corner}.txt \
	    sta -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/flat_timing.tcl; \
	  status=$$?; if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; done; exit $$worst

ir-sum:
	$(hier_env) TOP_SPEF=$(IR_TOP_SPEF) python3 $(PROJECT_DIR)/scripts/ir_sum.py \
	  --top-out $(HIER_TOP_OUT) --lane-out $(HIER_LANE_OUT) --top-odb $(IR_TOP_ODB) \
	  --scratch $(HIER_REPORTS)/lane_pin_ir

top-check:
	$(hier_env) TOP_ODB=$(TOP_CHECK_ODB) TOP_RESULTS=$(HIER_TOP_RESULTS) TOP_REPORTS=$(HIER_REPORTS) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_top.tcl
