# Hand-off views for chip integration, one folder a level and flow variant

# Another stage (3_place, 4_cts) or fewer views serve to try the targets before the final database
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_VIEWS ?= gds abstract netlist spef sdc pins
HANDOFF_CORNERS = slow typ fast
HANDOFF_THREADS ?= 2

# The kit update's changed rules for the ECO variant; the flow's own rules otherwise
HANDOFF_ECO = $(filter $(ECO_VARIANT),$(FLOW_VARIANT))
HANDOFF_RULES = $(if $(HANDOFF_ECO),$(KIT_RULES))

# The top reads the lane views of its own variant, as its flow did
HANDOFF_LANE_VIEWS ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(if $(HANDOFF_ECO),$(ECO_VARIANT),$(CLOSED_VARIANT))

# write_timing_model counts a clock port's driving cell into every arc, so the stage SDC loses those
HANDOFF_CLOCK_PORTS_bcl_lane = clk
HANDOFF_CLOCK_PORTS_kinnow_bcl = clk axi_clk link_clk

# The kit ECO keeps every pin of the closed lane and does not copy its order file
HANDOFF_PIN_ORDER = $(firstword $(wildcard $(LANE_RESULTS)/bcl_lane.pin_order.tsv \
  $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(CLOSED_VARIANT)/bcl_lane.pin_order.tsv))

handoff_out = $(HANDOFF_DIR)/$(1)/$(FLOW_VARIANT)
handoff_work = $(HANDOFF_DIR)/work/$(1)/$(FLOW_VARIANT)
# Stage number first, so that the flow's scripts find the stage and its parasitics
handoff_stem = $(firstword $(subst _, ,$(HANDOFF_STAGE)))
handoff_routed = $(filter 5 6,$(handoff_stem))
handoff_views = $(if $(filter kinnow_bcl,$(1)),$(filter-out pins,$(HANDOFF_VIEWS)),$(HANDOFF_VIEWS))
handoff_parts = $(filter netlist pins spef,$(call handoff_views,$(1)))
# Links, logs and reports of the hand-off stay out of the flow's own folders
handoff_dirs = NUM_CORES=$(HANDOFF_THREADS) RESULTS_DIR=$(call handoff_work,$(1)) REPORTS_DIR=$(call handoff_work,$(1)) \
  OBJECTS_DIR=$(call handoff_work,$(1))/objects $(if $(HANDOFF_RULES),RCX_RULES=$(HANDOFF_RULES))
handoff_stage_sdc = $(wildcard $(2)/$(HANDOFF_STAGE).sdc)
handoff_files = $(if $(filter gds,$(2)),$(1).gds) $(if $(filter abstract,$(2)),$(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib)) \
  $(if $(filter netlist,$(2)),$(1).v) $(if $(filter spef,$(2)),$(HANDOFF_CORNERS:%=$(1)_%.spef)) \
  $(if $(filter sdc,$(2)),$(1).func.sdc $(1).shift.sdc) $(if $(filter pins,$(2)),$(1).pin_order.tsv)

# $(call handoff,LEVEL,LEVEL MAKE COMMAND,RESULTS): checks, the stage's database and SDC, GDS and
# constraints, one openroad run for netlist, pin order and SPEF, then abstract and Liberty with one
# corner in each run (on that corner's SPEF once routed), and every view present
define handoff
	test -f $(3)/$(HANDOFF_STAGE).odb || { echo "ERROR $(1): no database $(3)/$(HANDOFF_STAGE).odb"; exit 1; }
	test -n "$(call handoff_stage_sdc,$(1),$(3))" || { echo "ERROR $(1): no SDC of $(HANDOFF_STAGE) in $(3)"; exit 1; }
	if [ -n "$(filter gds,$(HANDOFF_VIEWS))" ] && [ "$(HANDOFF_STAGE)" != 6_final ]; then \
	  echo "ERROR $(1): the GDS belongs to 6_final only, not to $(HANDOFF_STAGE)"; exit 1; fi
	if [ -n "$(handoff_routed)" ] && [ -n "$(filter abstract,$(HANDOFF_VIEWS))" ] && [ -z "$(filter spef,$(HANDOFF_VIEWS))" ]; then \
	  echo "ERROR $(1): the routed stage's Liberty is timed on the hand-off SPEF, so spef must be made too"; exit 1; fi
	rm -rf $(call handoff_out,$(1)) $(call handoff_work,$(1))
	mkdir -p $(call handoff_out,$(1)) $(call handoff_work,$(1))
	printf '%s\n' "Hand-off views of $(1), flow variant $(FLOW_VARIANT)" \
	  "Database: $(3)/$(HANDOFF_STAGE).odb" "Stage SDC: $(call handoff_stage_sdc,$(1),$(3))" \
	  $(if $(filter kinnow_bcl,$(1)),"Lane views: $(HANDOFF_LANE_VIEWS)") \
	  > $(call handoff_out,$(1))/handoff.txt

	ln -sf $(3)/$(HANDOFF_STAGE).odb $(call handoff_work,$(1))/$(handoff_stem)_handoff.odb
	sed $(foreach port,$(HANDOFF_CLOCK_PORTS_$(1)),-e '/^set_driving_cell .*\[get_ports {$(port)}\]$$/d') \
	  $(call handoff_stage_sdc,$(1),$(3)) > $(call handoff_work,$(1))/$(handoff_stem)_handoff.sdc

	$(if $(filter gds,$(HANDOFF_VIEWS)),cp $(3)/6_final.gds $(call handoff_out,$(1))/$(1).gds)
	$(if $(filter sdc,$(HANDOFF_VIEWS)),cp $(PROJECT_DIR)/constraints/$(1).func.sdc $(PROJECT_DIR)/constraints/$(1).shift.sdc \
	  $(call handoff_out,$(1))/)

	if [ -n "$(call handoff_parts,$(1))" ]; then \
	  $(2) $(call handoff_dirs,$(1)) LOG_DIR=$(call handoff_work,$(1)) \
	    RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff \
	    HANDOFF_STEM=$(handoff_stem)_handoff HANDOFF_OUT=$(call handoff_out,$(1)) \
	    HANDOFF_PARTS="$(call handoff_parts,$(1))" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_PIN_ORDER=$(if $(filter pins,$(call handoff_parts,$(1))),$(or $(HANDOFF_PIN_ORDER),missing)) run || exit 1; \
	fi

	if [ -n "$(filter abstract,$(HANDOFF_VIEWS))" ]; then \
	  for corner in $(HANDOFF_CORNERS); do \
	    stem=$(call handoff_work,$(1))/$(handoff_stem)_$$corner; \
	    ln -sf $(3)/$(HANDOFF_STAGE).odb $$stem.odb && cp $(call handoff_work,$(1))/$(handoff_stem)_handoff.sdc $$stem.sdc || exit 1; \
	    if [ -n "$(handoff_routed)" ]; then \
	      test -s $(call handoff_out,$(1))/$(1)_$$corner.spef || { echo "ERROR $(1): no $$corner SPEF for its Liberty"; exit 1; }; \
	      ln -sf $(call handoff_out,$(1))/$(1)_$$corner.spef $$stem.spef; \
	    fi; \
	    $(2) $(call handoff_dirs,$(1)) LOG_DIR=$(call handoff_work,$(1))/$$corner \
	      CORNERS=$$corner ABSTRACT_SOURCE=$(handoff_stem)_$$corner do-generate_abstract || exit 1; \
	    mv $(call handoff_work,$(1))/$(1)_$$corner.lib $(call handoff_out,$(1))/ || exit 1; \
	  done; \
	  cp $(call handoff_work,$(1))/$(1).lef $(call handoff_out,$(1))/; \
	fi

	cd $(call handoff_out,$(1)) && for file in $(call handoff_files,$(1),$(call handoff_views,$(1))); do \
	  test -s $$file || { echo "ERROR $(1): $$file was not written"; exit 1; }; done
	cd $(call handoff_out,$(1)) && ls -l $(call handoff_files,$(1),$(call handoff_views,$(1))) | tee -a handoff.txt
endef

# The targets read the flow's results and run no stage of it
.PHONY: lane-handoff top-handoff handoff

lane-handoff: $(if $(HANDOFF_ECO),$(KIT_RULES))
	$(call handoff,bcl_lane,$(LANE),$(LANE_RESULTS))

top-handoff: $(if $(HANDOFF_ECO),$(KIT_RULES))
	$(call handoff,kinnow_bcl,$(TOP) LANE_ABSTRACT_DIR=$(HANDOFF_LANE_VIEWS),$(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(FLOW_VARIANT))

handoff:
	$(MAKE) --no-print-directory lane-handoff top-handoff FLOW_VARIANT=$(CLOSED_VARIANT)
	$(MAKE) --no-print-directory lane-handoff top-handoff FLOW_VARIANT=$(ECO_VARIANT)
