# Layer RC of the routed lane and top, fitted to their sign-off SPEF at slow (scripts/layer_rc.tcl)
#   make layer-rc           flow/common/layer_rc.tcl and runs/layer_rc.txt

OPENROAD ?= openroad
LAYER_RC_WORK ?= $(PROJECT_DIR)/build/layer_rc
LAYER_RC_SIGNOFF ?= $(PROJECT_DIR)/build/signoff
LAYER_RC_CORNER = slow_1p08V_125C
LAYER_RC_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
LAYER_RC_OUT = $(PROJECT_DIR)/flow/common/layer_rc.tcl
LAYER_RC_REPORT = $(PROJECT_DIR)/runs/layer_rc.txt

# Metal1 holds no routing on either level, since the flow routes Metal2 to Metal5, so it is not fitted
LAYER_RC_LAYERS = Metal2 Metal3 Metal4 Metal5

# Views of each level
layer_rc_results = $(WORK_HOME)/results/ihp-sg13g2/$(1)/base
LAYER_RC_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(LAYER_RC_CORNER).lib
layer_rc_sram_lib = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_$(LAYER_RC_CORNER).lib
LAYER_RC_LIBS_bcl_lane = $(LAYER_RC_CELL_LIB) $(call layer_rc_sram_lib,RM_IHPSG13_1P_512x64_c2_bm_bist)
LAYER_RC_LIBS_kinnow_bcl = $(LAYER_RC_CELL_LIB) \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(call layer_rc_sram_lib,$(sram))) \
  $(call layer_rc_results,bcl_lane)/bcl_lane_slow.lib

layer_rc_session = env PROJECT_DIR=$(PROJECT_DIR) $(1) \
  $(OPENROAD) -threads 2 -no_init -no_splash -log $(LAYER_RC_WORK)/$(2).log -exit $(PROJECT_DIR)/scripts/layer_rc.tcl

# $(call layer_rc_measure,LEVEL,RC FILE,TABLE NAME)
layer_rc_measure = $(call layer_rc_session,LAYER_RC_STEP=measure \
  LAYER_RC_ODB=$(call layer_rc_results,$(1))/6_final.odb LAYER_RC_SDC=$(call layer_rc_results,$(1))/6_final.sdc \
  LAYER_RC_LIBS="$(strip $(LAYER_RC_LIBS_$(1)))" LAYER_RC_SPEF=$(LAYER_RC_SIGNOFF)/$(1)/parasitics/$(LAYER_RC_CORNER).spef \
  LAYER_RC_RC=$(2) LAYER_RC_TABLE=$(LAYER_RC_WORK)/$(1)_$(3).tsv,$(1)_$(3))

.PHONY: layer-rc

# Estimates with the platform's RC, the fit, estimates with the fitted RC, the report
layer-rc:
	mkdir -p $(LAYER_RC_WORK)
	$(call layer_rc_measure,bcl_lane,$(LAYER_RC_PLATFORM),platform)
	$(call layer_rc_measure,kinnow_bcl,$(LAYER_RC_PLATFORM),platform)
	$(call layer_rc_session,LAYER_RC_STEP=fit LAYER_RC_LAYERS="$(LAYER_RC_LAYERS)" \
	  LAYER_RC_TABLES="$(LAYER_RC_WORK)/bcl_lane_platform.tsv $(LAYER_RC_WORK)/kinnow_bcl_platform.tsv" \
	  LAYER_RC_OUT=$(LAYER_RC_OUT) LAYER_RC_FIT=$(LAYER_RC_WORK)/fit.txt,fit)
	$(call layer_rc_measure,bcl_lane,$(LAYER_RC_OUT),fitted)
	$(call layer_rc_measure,kinnow_bcl,$(LAYER_RC_OUT),fitted)
	$(call layer_rc_session,LAYER_RC_STEP=report \
	  LAYER_RC_BEFORE="$(LAYER_RC_WORK)/bcl_lane_platform.tsv $(LAYER_RC_WORK)/kinnow_bcl_platform.tsv" \
	  LAYER_RC_AFTER="$(LAYER_RC_WORK)/bcl_lane_fitted.tsv $(LAYER_RC_WORK)/kinnow_bcl_fitted.tsv" \
	  LAYER_RC_FIT=$(LAYER_RC_WORK)/fit.txt LAYER_RC_REPORT=$(LAYER_RC_REPORT),report)
