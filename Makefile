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

include $(PROJECT_DIR)/flow/bcl_lane/lane.mk
include $(PROJECT_DIR)/scripts/antenna.mk

# The top's ECO holds the lane's ECO views and layout
TOP_ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(ECO_VARIANT)
# Setup margin 0.1 ns, and stronger cells on slow edges ahead of the repair (kit_eco_top.tcl): the
# repair's estimate of the nets it changes came out 0.06 to 0.17 ns kinder than their extraction
# after routing, so three rounds with no margin ended at -0.050 ns on u_update's divider. The hook
# also sets stronger delay buffers at three lane clock pins for R10. A change of these settings or
# of the hook's content runs every round again.
TOP_KIT_ECO_TCL = $(PROJECT_DIR)/flow/kinnow_bcl/kit_eco_top.tcl
TOP_KIT_ECO_SETTINGS = ECO_SETUP_MARGIN=0.1
TOP_KIT_ECO_STAMP = $(TOP_KIT_ECO_SETTINGS) $(notdir $(TOP_KIT_ECO_TCL)) $(shell sha1sum < $(TOP_KIT_ECO_TCL) | cut -c1-12)
.PHONY: top-kit-eco
top-kit-eco: kit-update-files
	mkdir -p $(TOP_ECO_RESULTS)
	if [ "$$(cat $(TOP_ECO_RESULTS)/6_kit_settings 2>/dev/null)" != "$(TOP_KIT_ECO_STAMP)" ]; then \
	  echo "Kit ECO settings changed: every round runs again"; rm -f $(TOP_ECO_RESULTS)/6_kit_[0-9]*; \
	  echo "$(TOP_KIT_ECO_STAMP)" > $(TOP_ECO_RESULTS)/6_kit_settings; fi
	$(call kit_eco,$(TOP) LANE_ABSTRACT_DIR=$(LANE_ECO_RESULTS) LANE_GDS=$(LANE_ECO_RESULTS)/6_final.gds LANE_FINAL_LEF=$(LANE_ECO_RESULTS)/bcl_lane.lef \
	  $(TOP_KIT_ECO_SETTINGS) ECO_CASE_ZERO="scan_en test_mode" ECO_SLOW_STAGES=1,$(TOP_ECO_RESULTS),$(TOP_KIT_ECO_TCL))

# Top route ECO (flow variant base): the routed top first takes the final lane's LEF
# (flow/kinnow_bcl/eco_lane_view.tcl), so that its routes meet the routed lane's obstructions; then
# the misses that extraction shows on the routed top are repaired with the kit's own rules and the
# fitted layer RC (flow/kinnow_bcl/route_eco_repair.tcl), and only the nets that a round touches are
# routed again (kit_eco_route.tcl). Round 4 also sets the boundary clock window against the final
# lane (port_window.tcl), and round 5 repairs what that moved. The flow's final report and GDS
# follow. 6_1_fill.eco marks the present 6_1_fill.odb as the ECO's; a round whose database is
# missing runs again, and so does every round after it.
TOP_ECO_ROUNDS = 1 2 3 4 5
TOP_BASE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/base
# The ECO times the lanes by the final lane's views, as sign-off does
TOP_ROUTE_ECO = $(TOP) NUM_CORES=$(TOP_ROUTE_CORES) LANE_ABSTRACT_DIR=$(WORK_HOME)/results/$(PLATFORM)/bcl_lane/base \
  KIT_LAYER_RC=$(LAYER_RC_OUT) ECO_CLOCK_SLEW=0.17 ECO_LEAF_RADIUS=80 ECO_ELECTRICAL=0.9 ECO_LABEL="Top route ECO"
.PHONY: top-route-eco
top-route-eco:
	R=$(TOP_BASE_RESULTS); \
	if [ -f $$R/6_1_fill.eco ] && [ ! $$R/6_1_fill.odb -nt $$R/6_1_fill.eco ]; then \
	  echo "6_1_fill.odb is the route ECO's; rounds whose database is missing run again"; \
	else cp -p $$R/6_1_fill.odb $$R/6_eco_pre.odb && cp -p $$R/6_1_fill.sdc $$R/6_eco_pre.sdc && \
	  rm -f $$R/6_eco_[0-9]* $$R/6_eco_pre_*.spef; fi; \
	input=6_eco_pre; last=$(lastword $(TOP_ECO_ROUNDS)); redo=0; \
	if [ ! -f $$R/6_eco_pre_slow.spef ]; then \
	  $(TOP_ROUTE_ECO) RUN_SCRIPT=$(PROJECT_DIR)/flow/kinnow_bcl/eco_lane_view.tcl RUN_LOG_NAME_STEM=6_eco_pre_lane \
	    ECO_IN=6_eco_pre.odb ECO_SDC=6_eco_pre.sdc run || exit 1; \
	  $(TOP_ROUTE_ECO) RUN_SCRIPT=$(PROJECT_DIR)/flow/common/kit_eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_pre_extract \
	    ECO_IN=6_eco_pre.odb ECO_SDC=6_eco_pre.sdc ECO_SPEF_STEM=6_eco_pre run || exit 1; fi; \
	for round in $(TOP_ECO_ROUNDS); do \
	  if [ $$redo = 0 ] && [ -f $$R/6_eco_$${round}.odb ] && [ $$round != $$last ]; then input=6_eco_$${round}; continue; fi; \
	  redo=1; \
	  $(TOP_ROUTE_ECO) ECO_ROUND=$$round RUN_SCRIPT=$(PROJECT_DIR)/flow/kinnow_bcl/route_eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_eco_$${round}_repaired ECO_IN=$$input.odb ECO_SDC=6_eco_pre.sdc ECO_SPEF_STEM=$$input \
	    ECO_OUT=6_eco_$${round}_repaired.odb run || exit 1; \
	  $(TOP_ROUTE_ECO) RUN_SCRIPT=$(PROJECT_DIR)/flow/common/kit_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_$${round} \
	    ECO_IN=6_eco_$${round}_repaired.odb ECO_SDC=6_eco_pre.sdc \
	    ECO_FILL=$$([ $$round = $$last ] && echo 1 || echo 0) ECO_OUT=6_eco_$${round}.odb run || exit 1; \
	  input=6_eco_$${round}; \
	done; \
	cp $$R/$$input.odb $$R/6_1_fill.odb && cp $$R/6_eco_pre.sdc $$R/6_1_fill.sdc && touch $$R/6_1_fill.eco
	$(TOP) do-6_report do-gds

# Top level: flow/kinnow_bcl/top.mk may define its own top-* targets, which take precedence;
# any other top-STAGE runs that ORFS stage on the top's configuration.
TOP_CONFIG = $(PROJECT_DIR)/flow/kinnow_bcl/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG)
-include $(PROJECT_DIR)/flow/kinnow_bcl/top.mk

top-%:
	$(TOP) $*

# Sign-off from committed files: every level to its views and GDS, the recorded sign-off of each
# level and of each kit-update ECO, the ECO checks and the project's own checks, one item each, the
# checks on the closed design (FLOW_VARIANT base) and again on the ECO (items *-eco).
# An item writes its verdict, its sources' key and the commit to build/signoff/items/ITEM; an item
# that passed on sources of the same content is not run again, so a run that was cut off resumes at
# its first unfinished item. The key hashes the committed files that the item can read, never the
# records and documents (runs/, doc/, README.md). A lane item reads only the lane's files
# (SIGNOFF_LANE_FILES): the lane's RTL, bench, cases, model, proofs, constraints, sign-off
# configuration and flow (flow/bcl_lane/lane.mk among them), the common flow and the scripts that
# the lane runs. Every other item reads every file, so a change at the top runs the top's items and
# the hierarchy checks again and keeps the lane's.
# A failed item does not stop the others, but an item whose inputs' items did not pass is not run
# and fails (a recorded sign-off run on missing inputs would add its figures to runs/signoff.csv).
# Items run two at a time (make -j2 signoff): the top starts on the lane's views after its tree
# while the lane is routed. The target prints one verdict an item and fails if any failed.
SIGNOFF_SUMMARY = $(PROJECT_DIR)/build/signoff_summary.txt
SIGNOFF_ITEMS = $(SIGNOFF_OUT)/items
SIGNOFF_COMMIT := $(shell git -C $(PROJECT_DIR) rev-parse HEAD 2>/dev/null || echo none)
SIGNOFF_KEY := $(shell git -C $(PROJECT_DIR) ls-tree -r HEAD 2>/dev/null \
  | awk -F'\t' '$$2 !~ /^(runs|doc)\// && $$2 != "README.md"' | sha1sum | cut -c1-12)
SIGNOFF_LANE_FILES = ^(rtl/(common|lane)/|flow/(bcl_lane|common)/|constraints/bcl_lane\.|designs/bcl_lane\.json$$|signoff/(bcl_lane|pending$$)|tb/bcl_lane_tb\.sv$$|tests/cases/lane_|tests/proofs/|model/(bcl_lane|lane_case|lane_cases|lane_stream|well_data)\.py$$|scripts/(check_lane|eco_check|handoff|kit_update_ban|lane_[a-z_]*|layer_rc|layout_image|port_arrival|congestion|utilization|wire_cap_study)\.tcl$$|scripts/(kit_update_rc|scan_flush)\.py$$)
SIGNOFF_LANE_KEY := $(shell git -C $(PROJECT_DIR) ls-tree -r HEAD 2>/dev/null \
  | awk -F'\t' '$$2 ~ /$(subst /,\/,$(SIGNOFF_LANE_FILES))/' | sha1sum | cut -c1-12)
SIGNOFF_LANE_ITEMS = lane-cts lane-flow lane-kit-eco lane-signoff lane-eco-signoff lane-eco-check eco-check-fails \
  lane-check lane-check-eco lane-scan-flush lane-scan-flush-eco mutant-proofs
# $(call item_key,ITEM)
item_key = $(if $(filter $(1),$(SIGNOFF_LANE_ITEMS)),$(SIGNOFF_LANE_KEY),$(SIGNOFF_KEY))
SIGNOFF_LANE_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 6
# A flow item runs its targets without the jobserver, so that ORFS runs its steps one at a time
SUBMAKE = $(MAKE) -j1 --no-print-directory
# $(call signoff_item,ITEM,TITLE,COMMAND); the recipe quotes TITLE in single quotes, so it holds none
define signoff_item
	@mkdir -p $(SIGNOFF_ITEMS)
	@if grep -qx 'PASS $(call item_key,$(1)) [0-9a-f]* $(2)' $(SIGNOFF_ITEMS)/$(1) 2>/dev/null; then \
	  echo "$(2): passed on these sources ($$(cut -d' ' -f3 $(SIGNOFF_ITEMS)/$(1))), not run again"; \
	elif failed=$$(for pair in $(foreach item,$(patsubst so-%,%,$^),$(item):$(call item_key,$(item))); do \
	    grep -qx "PASS $${pair#*:} .*" $(SIGNOFF_ITEMS)/$${pair%%:*} 2>/dev/null || echo $${pair%%:*}; done); [ -n "$$failed" ]; then \
	  echo "FAIL $(call item_key,$(1)) $(SIGNOFF_COMMIT) $(2) (not run: "$$failed" did not pass)" > $(SIGNOFF_ITEMS)/$(1); \
	  echo "$(2): not run, since "$$failed" did not pass"; \
	else echo "$(2): started $$(date -u +%FT%TZ)"; start=$$(date +%s); \
	  if $(3); then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(call item_key,$(1)) $(SIGNOFF_COMMIT) $(2)" > $(SIGNOFF_ITEMS)/$(1); \
	  echo "$(2): $$verdict after $$(( $$(date +%s) - start )) s"; fi
endef
# $(call signoff_level,CONFIG,JOBS): a recorded run of one level; only SIGNOFF PASS passes
signoff_level = { signoff run signoff/$(1).toml --record -j $(2) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  tail -n 3 $(SIGNOFF_OUT)/$(1).log; grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).log; }

SIGNOFF_FLOW_ITEMS = lane-cts top-route lane-flow top-flow lane-kit-eco top-kit-eco
SIGNOFF_LEVEL_ITEMS = top-signoff lane-eco-signoff top-eco-signoff lane-signoff
SIGNOFF_CHECK_ITEMS = lane-eco-check top-eco-check eco-check-fails lane-check top-check lane-scan-flush \
  top-scan-flush reset-x-check mutant-proofs flat-timing ir-sum \
  antenna-gds lane-check-eco top-check-eco lane-scan-flush-eco top-scan-flush-eco flat-timing-eco ir-sum-eco \
  antenna-gds-eco
SIGNOFF_ALL = $(SIGNOFF_FLOW_ITEMS) $(SIGNOFF_LEVEL_ITEMS) $(SIGNOFF_CHECK_ITEMS)

.PHONY: signoff results $(addprefix so-,$(SIGNOFF_ALL))
signoff: $(addprefix so-,$(SIGNOFF_ALL))
	@for item in $(SIGNOFF_ALL); do \
	  if [ -f $(SIGNOFF_ITEMS)/$$item ]; then cut -d' ' -f1,3- $(SIGNOFF_ITEMS)/$$item; else echo "FAIL $$item (no verdict)"; fi; \
	done > $(SIGNOFF_SUMMARY)
	@echo "Sign-off summary of $(SIGNOFF_COMMIT), sources $(SIGNOFF_KEY), lane sources $(SIGNOFF_LANE_KEY)"; \
	  echo "($(SIGNOFF_SUMMARY)); each item with the commit it ran on:"; \
	  cat $(SIGNOFF_SUMMARY); ! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# Flow
so-lane-cts:
	$(call signoff_item,lane-cts,lane flow to views after the tree,$(SUBMAKE) lane-abstract-cts)
so-top-route: so-lane-cts
	$(call signoff_item,top-route,top flow to detailed route,$(SUBMAKE) top-route)
so-lane-flow: so-lane-cts
	$(call signoff_item,lane-flow,lane flow to final views,$(SUBMAKE) lane-abstract lane-route-image)
so-top-flow: so-top-route so-lane-flow
	$(call signoff_item,top-flow,top flow to GDS,$(SUBMAKE) top-final top-route-eco top-route-images)
so-lane-kit-eco: so-lane-flow
	$(call signoff_item,lane-kit-eco,lane kit-update ECO,$(SUBMAKE) lane-kit-eco lane-kit-eco-views)
so-top-kit-eco: so-top-flow so-lane-kit-eco
	$(call signoff_item,top-kit-eco,top kit-update ECO,$(SUBMAKE) top-kit-eco)

# Recorded sign-off runs
so-lane-signoff: so-lane-flow
	$(call signoff_item,lane-signoff,lane sign-off,$(call signoff_level,bcl_lane,$(SIGNOFF_LANE_JOBS)))
so-top-signoff: so-top-flow
	$(call signoff_item,top-signoff,top sign-off,$(call signoff_level,kinnow_bcl,$(SIGNOFF_TOP_JOBS)))
so-lane-eco-signoff: so-lane-kit-eco
	$(call signoff_item,lane-eco-signoff,lane ECO sign-off,$(call signoff_level,bcl_lane_eco,$(SIGNOFF_LANE_JOBS)))
# The top's ECO sign-off reads the lane ECO's sign-off report
so-top-eco-signoff: so-top-kit-eco so-lane-eco-signoff
	$(call signoff_item,top-eco-signoff,top ECO sign-off,$(call signoff_level,kinnow_bcl_eco,$(SIGNOFF_TOP_JOBS)))

# Project checks on the closed design
so-lane-eco-check: so-lane-kit-eco
	$(call signoff_item,lane-eco-check,lane ECO placement kept and ban,$(SUBMAKE) lane-eco-check)
so-top-eco-check: so-top-kit-eco
	$(call signoff_item,top-eco-check,top ECO placement kept and ban,$(SUBMAKE) top-eco-check)
so-eco-check-fails: so-lane-flow
	$(call signoff_item,eco-check-fails,ECO check fails on a broken copy,$(SUBMAKE) eco-check-fails)
so-lane-check: so-lane-flow
	$(call signoff_item,lane-check,lane floorplan and scan targets,$(SUBMAKE) lane-check LANE_CHECK_ODB=6_final.odb)
so-top-check: so-top-flow
	$(call signoff_item,top-check,top floorplan and scan targets,$(SUBMAKE) top-check)
so-lane-scan-flush: so-lane-flow
	$(call signoff_item,lane-scan-flush,lane scan flush,$(SUBMAKE) lane-scan-flush)
so-top-scan-flush: so-top-flow
	$(call signoff_item,top-scan-flush,top scan flush,$(SUBMAKE) top-scan-flush)
so-reset-x-check: so-top-route
	$(call signoff_item,reset-x-check,reset X check,$(SUBMAKE) reset-x-check)
so-mutant-proofs:
	$(call signoff_item,mutant-proofs,lane mutant proofs,$(SUBMAKE) mutant-proofs)
so-flat-timing: so-top-signoff so-lane-signoff
	$(call signoff_item,flat-timing,flat timing,$(SUBMAKE) flat-timing)
so-ir-sum: so-top-signoff so-lane-signoff
	$(call signoff_item,ir-sum,IR-drop sum,$(SUBMAKE) ir-sum)
so-antenna-gds: so-top-flow
	$(call signoff_item,antenna-gds,antenna rule on the top GDS,$(SUBMAKE) antenna-gds)

# The same checks on the kit-update ECO: its databases, views and sign-off outputs
SIGNOFF_ECO = FLOW_VARIANT=$(ECO_VARIANT) CHECK_WORK=$(PROJECT_DIR)/build/checks_eco \
  HIER_TOP_OUT=$(SIGNOFF_OUT)/kinnow_bcl_eco HIER_LANE_OUT=$(SIGNOFF_OUT)/bcl_lane_eco
# The ECO keeps the closed lane's pins, so its check reads the closed lane's pin order
so-lane-check-eco: so-lane-kit-eco
	$(call signoff_item,lane-check-eco,lane floorplan and scan targets of the ECO,cp -p $(LANE_RESULTS)/bcl_lane.pin_order.tsv $(LANE_ECO_RESULTS)/ && \
	  $(SUBMAKE) lane-check LANE_CHECK_ODB=6_final.odb $(SIGNOFF_ECO))
so-top-check-eco: so-top-kit-eco
	$(call signoff_item,top-check-eco,top floorplan and scan targets of the ECO,$(SUBMAKE) top-check $(SIGNOFF_ECO))
so-lane-scan-flush-eco: so-lane-kit-eco
	$(call signoff_item,lane-scan-flush-eco,lane scan flush of the ECO,$(SUBMAKE) lane-scan-flush $(SIGNOFF_ECO))
so-top-scan-flush-eco: so-top-kit-eco
	$(call signoff_item,top-scan-flush-eco,top scan flush of the ECO,$(SUBMAKE) top-scan-flush $(SIGNOFF_ECO))
so-flat-timing-eco: so-top-eco-signoff so-lane-eco-signoff
	$(call signoff_item,flat-timing-eco,flat timing of the ECO,$(SUBMAKE) flat-timing $(SIGNOFF_ECO))
so-ir-sum-eco: so-top-eco-signoff so-lane-eco-signoff
	$(call signoff_item,ir-sum-eco,IR-drop sum of the ECO,$(SUBMAKE) ir-sum $(SIGNOFF_ECO))
so-antenna-gds-eco: so-top-kit-eco
	$(call signoff_item,antenna-gds-eco,antenna rule on the top ECO GDS,$(SUBMAKE) antenna-gds $(SIGNOFF_ECO))

results: signoff

# Landing test: model, benches, coverage and mutants at both levels, the lane through
# placement with its floorplan and scan checks, each level's constraints by signoff --early, the
# reset X check on both levels' RTL and synthesized netlists, and the strict antenna check on its
# sample layouts
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
LANE_PLACED = $(LANE_RESULTS)/3_place.odb
TOP_SYNTH = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)/1_2_yosys.v

.PHONY: ci ci-function ci-lane-early ci-top-early

ci: ci-function ci-lane-early ci-top-early reset-x-check antenna-gds-fails

ci-function:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/bcl_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lane
	signoff run signoff/kinnow_bcl.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-lane-early: lane-place
	signoff run signoff/bcl_lane.toml -j 4 --early $(LANE_PLACED) --out $(SIGNOFF_OUT)/ci_lane_early

# The top's synthesis reads the placed lane's abstract
ci-top-early: lane-abstract-placed
	$(MAKE) top-synth LANE_ABSTRACT_DIR=$(LANE_RESULTS)
	signoff run signoff/kinnow_bcl.toml -j 4 --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/ci_top_early

# Netlist checks
#   make top-scan-flush     the top's chains, lanes as shift registers of their chain latency
#                           (CHECK_TOP_LANES=netlist simulates the lane netlists instead, about 13 minutes)
#   make reset-x-check      no control output X or Z after reset, RTL and 1_2_yosys.v of both levels
# Each takes the routed database once it exists, else the placed one; scratch under CHECK_WORK.
CHECK_TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT)
CHECK_TOP_ODB ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/6_final.odb) $(CHECK_TOP_RESULTS)/3_place.odb)
CHECK_TOP_LANES ?= model

.PHONY: top-scan-flush reset-x-check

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
	$(call expect_failure,python3 $(PROJECT_DIR)/scripts/reset_x_check.py --level lane --kind rtl --break st_clamped \
	  --work $(CHECK_WORK)/clamped,$(CHECK_WORK)/reset_x_break_clamped.log,^FAIL bcl_lane st_clamped)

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
