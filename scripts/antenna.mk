# Strict antenna check of the top's GDS and its self-test (included by the Makefile)

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
PLATFORM ?= ihp-sg13g2
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

ANTENNA_VARIANT = $(or $(FLOW_VARIANT),base)
ANTENNA_GDS ?= $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(ANTENNA_VARIANT)/6_final.gds
ANTENNA_WORK ?= $(PROJECT_DIR)/build/antenna_gds
ANTENNA_THREADS ?= 4
# The self-test draws its layouts with the klayout module
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The full top takes over half an hour. The report and marker list stay in the work folder.
.PHONY: antenna-gds antenna-gds-fails
antenna-gds:
	$(PROJECT_DIR)/scripts/antenna_gds.sh $(ANTENNA_GDS) kinnow_bcl $(ANTENNA_WORK)/$(ANTENNA_VARIANT) $(ANTENNA_THREADS)

# Bad and good layouts, and a diode joined only on Metal4 that the kit's own deck passes
antenna-gds-fails:
	$(ANTENNA_PYTHON) $(PROJECT_DIR)/scripts/antenna_gds_sample.py $(ANTENNA_WORK)/sample
