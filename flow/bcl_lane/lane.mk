# Lane partition: flow, views, kit-update ECO, scan flush and mutant proofs (included by the Makefile)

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
  lane-check lane-reports lane-port-arrival lane-clean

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
# ECO as done for the present 5_2_route.odb; a round whose database is missing runs again, and so
# does every round after it. An ECO cut off before its end resumes so too, while 5_2_route.odb is
# still the router's.
# The first two rounds each route the whole lane again (about 25 minutes on eight threads): clock
# edits the tree (fanout, late gates, slow leaves), timing repairs slew, capacitance, setup and hold
# on the routed and extracted tree. The round final repeats the repair on the extracted lane and
# routes only the nets that it touched, keeping every other wire (about 5 minutes).
LANE_ECO_ROUNDS = clock timing final final2 final3 final4 final5 final6 final7
lane_eco_session = $(LANE) RUN_SCRIPT=$(PROJECT_DIR)/flow/bcl_lane/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(3)) \
  ECO_IN=$(2) ECO_OUT=$(3) ECO_STEPS=$(4) run
lane-eco: lane-route
	if [ -f $(LANE_RESULTS)/5_2_route.eco ] && [ ! $(LANE_RESULTS)/5_2_route.odb -nt $(LANE_RESULTS)/5_2_route.eco ]; then \
	  echo "5_2_route.odb is the route ECO's; rounds whose database is missing run again"; \
	elif cmp -s $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_pre_eco.odb; then \
	  echo "The route ECO was cut off on this 5_2_route.odb; rounds whose database is missing run again"; \
	else \
	  cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_pre_eco.odb; \
	  rm -f $(LANE_RESULTS)/5_2_eco_*; \
	fi; \
	input=5_2_route_pre_eco.odb; redo=0; \
	for steps in $(LANE_ECO_ROUNDS); do \
	  if [ $$redo = 1 ] || [ ! -f $(LANE_RESULTS)/5_2_eco_$${steps}.odb ]; then \
	    redo=1; \
	    $(call lane_eco_session,eco_repair,$$input,5_2_eco_$${steps}_repaired.odb,$$steps) || exit 1; \
	    $(call lane_eco_session,eco_route,5_2_eco_$${steps}_repaired.odb,5_2_eco_$${steps}.odb,$$steps) || exit 1; \
	  fi; \
	  input=5_2_eco_$${steps}.odb; \
	done; \
	if ! cmp -s $(LANE_RESULTS)/$$input $(LANE_RESULTS)/5_2_route.odb; then \
	  cp $(LANE_RESULTS)/$$input $(LANE_RESULTS)/5_2_route.odb && touch $(LANE_RESULTS)/5_2_route.eco; fi
	$(LANE) route

# Timing views and LEF of a lane stage: $(call lane_views,STAGE,FOLDER) writes bcl_lane.lef and
# bcl_lane_{fast,typ,slow}.lib of results STAGE (4_cts, 6_final) into FOLDER. One corner a session:
# with several loaded, the fast view gets the slow clock-to-output. The final lane is timed on each
# corner's own SPEF (scripts/handoff.tcl: one extraction, capacitance scaled as sign-off scales it);
# the flow's 6_final.spef is nominal at every corner. The stage's SDC is read without
# the clock port's driving cell, which write_timing_model would count into every arc. The flow reads
# the copy STAGE_STEM.* (its stage number first, so that the flow finds its parasitics). A LEF whose
# content is unchanged keeps its old file, so that the top's flow, which depends on it, is not run
# again from synthesis for a date.
LANE_VIEW_STEM = _views
define lane_views
	mkdir -p $(2)
	ln -sf $(LANE_RESULTS)/$(1).odb $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).odb
	sed -e '/^set_driving_cell .*\[get_ports {clk}\]$$/d' $(LANE_RESULTS)/$(1).sdc \
	  > $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).sdc
	rm -f $(2)/$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM).spef
	if [ $(1) = 6_final ]; then \
	  $(LANE) RESULTS_DIR=$(2) RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff.tcl RUN_LOG_NAME_STEM=lane_views_spef \
	    HANDOFF_STEM=6$(LANE_VIEW_STEM) HANDOFF_OUT=$(2) HANDOFF_PARTS=spef HANDOFF_CORNERS="fast typ slow" run || exit 1; fi
	if [ -f $(2)/bcl_lane.lef ]; then cp -p $(2)/bcl_lane.lef $(2)/bcl_lane.lef.before; fi
	for corner in fast typ slow; do \
	  if [ $(1) = 6_final ]; then ln -sf $(2)/bcl_lane_$$corner.spef $(2)/6$(LANE_VIEW_STEM).spef; fi; \
	  $(LANE) do-generate_abstract CORNERS=$$corner RESULTS_DIR=$(2) \
	    ABSTRACT_SOURCE=$(firstword $(subst _, ,$(1)))$(LANE_VIEW_STEM) || exit 1; \
	done
	if [ -f $(2)/bcl_lane.lef.before ] && cmp -s $(2)/bcl_lane.lef $(2)/bcl_lane.lef.before; then \
	  mv $(2)/bcl_lane.lef.before $(2)/bcl_lane.lef; echo "Lane LEF unchanged: the old file is kept"; \
	else rm -f $(2)/bcl_lane.lef.before; fi
endef

lane-abstract: lane-final
	$(call lane_views,6_final,$(LANE_RESULTS))

# Views of the final lane of the present FLOW_VARIANT alone, with no stage run before them
lane-views:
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

# Port registers' clock arrival at both corners (R10): PORT_ODB 5_1_grt.odb reads its global route,
# a routed stage its extracted PORT_SPEF_STEM_{slow,fast}.spef
PORT_ODB ?= 5_1_grt.odb
PORT_SPEF_STEM ?=
lane-port-arrival:
	for corner in slow fast; do \
	  PORT_CORNER=$$corner PORT_SPEF=$(if $(PORT_SPEF_STEM),$(PORT_SPEF_STEM)_$$corner.spef) \
	    $(call lane_script,port_arrival.tcl,$(PORT_ODB)) || exit 1; \
	done

# Picture of the final lane into runs/bcl_lane/route.png
lane-route-image: lane-final
	rm -f $(LANE_REPORTS)/bcl_lane_6_final.png
	QT_QPA_PLATFORM=offscreen $(call lane_script,layout_image.tcl,6_final.odb) \
	  > $(LANE_REPORTS)/lane_route_image.log 2>&1
	cp $(LANE_REPORTS)/bcl_lane_6_final.png $(LANE_RUNS)/route.png
	QT_QPA_PLATFORM=offscreen LANE_IMAGE_RESOLUTION=1.3 $(call lane_script,layout_image.tcl,6_final.odb) \
	  > $(LANE_REPORTS)/lane_route_image_large.log 2>&1
	cp $(LANE_REPORTS)/bcl_lane_6_final_large.png $(LANE_RUNS)/route_large.png

lane-clean:
	rm -rf $(LANE_RESULTS) $(LANE_REPORTS) $(WORK_HOME)/logs/$(PLATFORM)/bcl_lane \
	  $(WORK_HOME)/objects/$(PLATFORM)/bcl_lane

# Late kit update by ECO (flow variant eco), on each level's closed routed database: an extraction
# session with the updated rules, then rounds of a repair session (flow/common/kit_eco_repair.tcl)
# and a routing session that keeps untouched wires (kit_eco_route.tcl); the last round places the
# fill cells, and the flow's final report and GDS follow. A round whose database exists is kept,
# except the last, while the closed database and SDC keep their content (6_kit_closed.sha1): run 6
# kept the top's rounds 1 and 2 from before its route ECO changed the closed top. Banned list, rules
# and layer RC come from make kit-update-files (flow/common/kit_update.mk).
include $(PROJECT_DIR)/flow/common/kit_update.mk
include $(PROJECT_DIR)/flow/common/layer_rc.mk
include $(PROJECT_DIR)/flow/common/handoff.mk
KIT_ECO_ROUNDS = 1 2 3
KIT_ECO_SETTINGS = RCX_RULES=$(KIT_RULES) KIT_LAYER_RC=$(KIT_LAYER_RC) KIT_BANNED=$(KIT_BANNED) \
  ECO_CLOCK_SLEW=0.17 ECO_LEAF_RADIUS=80 ECO_ELECTRICAL=0.9
# $(call kit_eco,LEVEL MAKE COMMAND,RESULTS,GRT TCL): the whole ECO of one level
define kit_eco
	mkdir -p $(2) $(subst /results/,/logs/,$(2)) $(subst /results/,/reports/,$(2)) $(subst /results/,/objects/,$(2))
	cp -p $(subst /$(ECO_VARIANT),/$(CLOSED_VARIANT),$(2))/6_final.odb $(2)/6_kit_closed.odb
	cp -p $(subst /$(ECO_VARIANT),/$(CLOSED_VARIANT),$(2))/6_final.sdc $(2)/6_kit_closed.sdc
	sum=$$(cat $(2)/6_kit_closed.odb $(2)/6_kit_closed.sdc | sha1sum | cut -c1-40); \
	if [ "$$(cat $(2)/6_kit_closed.sha1 2>/dev/null)" != "$$sum" ]; then \
	  echo "Closed database changed: every round runs again"; rm -f $(2)/6_kit_[0-9]*; echo $$sum > $(2)/6_kit_closed.sha1; fi
	cp -p $(subst /$(ECO_VARIANT),/$(CLOSED_VARIANT),$(2))/1_2_yosys.v $(subst /$(ECO_VARIANT),/$(CLOSED_VARIANT),$(2))/clock_period.txt $(2)/
	cp -rp $(subst /results/,/objects/,$(subst /$(ECO_VARIANT),/$(CLOSED_VARIANT),$(2)))/. $(subst /results/,/objects/,$(2))/
	$(1) FLOW_VARIANT=$(ECO_VARIANT) $(KIT_ECO_SETTINGS) RUN_SCRIPT=$(PROJECT_DIR)/flow/common/kit_eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_kit_closed_extract ECO_IN=6_kit_closed.odb ECO_SDC=6_kit_closed.sdc ECO_SPEF_STEM=6_kit_closed run
	input=6_kit_closed; last=$(lastword $(KIT_ECO_ROUNDS)); redo=0; \
	for round in $(KIT_ECO_ROUNDS); do \
	  if [ $$redo = 0 ] && [ -f $(2)/6_kit_$${round}.odb ] && [ $$round != $$last ]; then input=6_kit_$${round}; continue; fi; \
	  redo=1; \
	  $(1) FLOW_VARIANT=$(ECO_VARIANT) $(KIT_ECO_SETTINGS) ECO_GRT_TCL=$(3) ECO_ROUND=$$round RUN_SCRIPT=$(PROJECT_DIR)/flow/common/kit_eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_kit_$${round}_repaired ECO_IN=$$input.odb ECO_SDC=6_kit_closed.sdc ECO_SPEF_STEM=$$input \
	    ECO_OUT=6_kit_$${round}_repaired.odb run || exit 1; \
	  $(1) FLOW_VARIANT=$(ECO_VARIANT) $(KIT_ECO_SETTINGS) RUN_SCRIPT=$(PROJECT_DIR)/flow/common/kit_eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_kit_$${round} ECO_IN=6_kit_$${round}_repaired.odb ECO_SDC=6_kit_closed.sdc \
	    ECO_FILL=$$([ $$round = $$last ] && echo 1 || echo 0) ECO_OUT=6_kit_$${round}.odb run || exit 1; \
	  input=6_kit_$${round}; \
	done; \
	cp $(2)/$$input.odb $(2)/6_1_fill.odb && cp $(2)/6_kit_closed.sdc $(2)/6_1_fill.sdc && \
	  cp $(2)/6_kit_closed.sdc $(2)/6_final.sdc
	$(1) FLOW_VARIANT=$(ECO_VARIANT) RCX_RULES=$(KIT_RULES) do-6_report do-gds
endef

LANE_ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(ECO_VARIANT)
.PHONY: lane-kit-eco lane-kit-eco-views
lane-kit-eco: kit-update-files
	$(call kit_eco,$(LANE),$(LANE_ECO_RESULTS),$(PROJECT_DIR)/flow/bcl_lane/layer_capacity.tcl)

lane-kit-eco-views:
	$(MAKE) lane-views FLOW_VARIANT=$(ECO_VARIANT) RCX_RULES=$(KIT_RULES)

# Lane netlist check
#   make lane-scan-flush    shift every lane chain; the copy with a broken chain must fail
# It takes the routed database once it exists, else the placed one; scratch under CHECK_WORK.
CHECK_WORK ?= $(PROJECT_DIR)/build/checks
CHECK_LANE_ODB ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb) $(LANE_RESULTS)/3_place.odb)
# $(call expect_failure,COMMAND,LOG,LINE): passes only if COMMAND exits 1 and prints LINE
expect_failure = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 1 ] && grep -q '$(3)' $(2); then echo "PASS the broken copy fails"; \
  else echo "FAIL the broken copy does not fail as it must (exit $$status)"; exit 1; fi

.PHONY: lane-scan-flush

lane-scan-flush:
	mkdir -p $(CHECK_WORK)
	python3 $(PROJECT_DIR)/scripts/scan_flush.py --level lane --odb $(CHECK_LANE_ODB) \
	  --work $(CHECK_WORK)/scan_lane
	$(call expect_failure,python3 $(PROJECT_DIR)/scripts/scan_flush.py --level lane --odb $(CHECK_LANE_ODB) \
	  --break --work $(CHECK_WORK)/scan_lane_break,$(CHECK_WORK)/scan_lane_break.log,^FAIL chain 0 )

# Mutant proofs
#   make mutant-proofs   the lane's mutants 1, 18 and 101 change nothing the lane uses, and the sweep proof
#                        on plain address equality and the bank bus with A_REN stuck at 0 fail as they must
# Sources in tests/proofs, logs and AIGs under MUTANT_PROOFS.
MUTANT_PROOFS ?= $(PROJECT_DIR)/build/mutant_proofs
PROOF_THREADS ?= 2
# $(call proof_yosys,VARIABLES): Yosys in the project folder, with VARIABLES in its environment
proof_yosys = cd $(PROJECT_DIR) && env YOSYS_MAX_THREADS=$(PROOF_THREADS) $(1) yosys
# $(call proof_step,NAME,COMMAND,LOG,EXIT,LINE): passes only if COMMAND exits with EXIT and prints LINE
proof_step = $(2) > $(3) 2>&1; status=$$?; \
  if [ $$status -eq $(4) ] && grep -q '$(5)' $(3); then echo "PASS $(1)"; \
  else tail -n 20 $(3); echo "FAIL $(1) (exit $$status, log $(3))"; exit 1; fi
# $(call bank_pair_aig,NAME,SRAM OF BANK 2,FOLDER): both bank buses as FOLDER/bank_pair.aig
# Each AIG takes about 6 minutes and 3 GB to build on two threads, the whole target about 12 minutes.
bank_pair_aig = mkdir -p $(3) && $(call proof_step,$(1),$(call proof_yosys,PROOF_SRAM=$(2) \
  PROOF_AIG=$(3)/bank_pair.aig) -c tests/proofs/sram/build.tcl,$(3)/build.log,0,^End of script)
# $(call bank_pair_abc,NAME,FOLDER,ABC COMMAND,LOG,LINE)
bank_pair_abc = $(call proof_step,$(1),yosys-abc -c "read_aiger $(2)/bank_pair.aig; print_stats; strash; scleanup; $(3)",$(2)/$(4),0,$(5))

.PHONY: mutant-proofs

mutant-proofs:
	rm -rf $(MUTANT_PROOFS) && mkdir -p $(MUTANT_PROOFS)
	$(call proof_step,mutant 1 pulse base equivalent,$(call proof_yosys) -s tests/proofs/pulse/prove.ys,$(MUTANT_PROOFS)/pulse.log,0,^End of script)
	$(call proof_step,mutant 18 sweep address equivalent,$(call proof_yosys) -s tests/proofs/sweep/prove.ys,$(MUTANT_PROOFS)/sweep.log,0,^Induction step proven: SUCCESS)
	$(call proof_step,sweep proof on plain address equality fails,$(call proof_yosys) -s tests/proofs/sweep/sanity.ys,$(MUTANT_PROOFS)/sweep_sanity.log,1,model found for base case: FAIL)
	$(call bank_pair_aig,bank bus pair with mutant 101 built,tests/proofs/sram/sram_mutant.sv,$(MUTANT_PROOFS)/sram)
	$(call bank_pair_abc,mutant 101 no flag in 9 cycles (bmc3),$(MUTANT_PROOFS)/sram,bmc3 -F 9 -v,bmc.log,^No output asserted in 9 frames)
	$(call bank_pair_abc,mutant 101 induction step (ind -F 7),$(MUTANT_PROOFS)/sram,ind -F 7 -v,ind.log,^Networks are equivalent)
	$(call bank_pair_aig,bank bus pair with A_REN of bank 2 stuck at 0 built,tests/proofs/sram/sram_sanity.sv,$(MUTANT_PROOFS)/sram_sanity)
	$(call bank_pair_abc,A_REN of bank 2 stuck at 0 raises the flag in cycle 7,$(MUTANT_PROOFS)/sram_sanity,bmc3 -F 9 -v,bmc.log,was asserted in frame 7\.)
