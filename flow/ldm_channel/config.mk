export DESIGN_NAME = ldm_channel
export DESIGN_NICKNAME = ldm_channel
include $(PROJECT_ROOT)/flow/common.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/ldm_channel

# SOURCES
export VERILOG_FILES = $(CHANNEL_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ldm_channel_full.sdc
export FLOW_SDC = $(SDC_FILE)
export LDM_SCAN_EN_FREE = 1

# FLOORPLAN
# The height holds the three banks and the north, middle and south bands. The width follows from the cell area.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export CORE_HEIGHT = 1164.24
export CORE_MARGIN = 4.8
export UTILIZATION = 0.52
export GROWTH = 1.20
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 6
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export SCAN_CHAINS = 4

# PLACEMENT
export PLACE_DENSITY = 0.60
