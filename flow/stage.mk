# ----------------------------------------------------------------------
# stage.mk  ORFS variables around one OpenROAD stage script
# ----------------------------------------------------------------------

# Usage: make -f flow/stage.mk DESIGN_CONFIG=CONFIG STAGE_SCRIPT=SCRIPT BUILD_DIR=DIR run

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(DESIGN_CONFIG)
include $(FLOW_HOME)/scripts/variables.mk

export BUILD_DIR
export STAGE_SCRIPT

.PHONY: run
run:
	$(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES) $(STAGE_SCRIPT)
