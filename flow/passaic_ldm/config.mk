export DESIGN_NAME = passaic_ldm
export DESIGN_NICKNAME = passaic_ldm
export BLOCK_LEF = $(BLOCK_DIR)/ldm_channel.lef
export BLOCK_SLOW_LIB = $(BLOCK_DIR)/ldm_channel_slow.lib
export BLOCK_SLOW_CLOCK = $(BLOCK_DIR)/ldm_channel_slow.clock
export BLOCK_FAST_LIB = $(BLOCK_DIR)/ldm_channel_fast.lib
export BLOCK_GDS = $(CHANNEL_GDS)
include $(PROJECT_ROOT)/flow/common.mk


# SOURCES
# The partitions are hardened: their RTL is read as a black box against the partition's timing view.
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = ldm_channel
export SDC_FILE = $(PROJECT_ROOT)/constraints/passaic_ldm_full.sdc
export FLOW_SDC = $(SDC_FILE)
export LDM_SCAN_EN_FREE = 1

# FLOORPLAN
# Four partitions west to east, 40 um pair channels and the centre column between u_chan1 and u_chan2. The
# column closes the 5:1 strip, and must hold the top's own cells at the partition's utilization.
export LEVEL_DIR = $(PROJECT_ROOT)/flow/passaic_ldm
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export CORE_MARGIN = 4.8
export UTILIZATION = 0.52
export GROWTH = $(TOP_GROWTH)
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/blocks.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export SCAN_CHAINS = 2
export SCAN_FIRST_CHAIN = 16

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl

# CLOCK TREE
# The sys_clk and smp_clk trunks are built by script as a matched H-tree from the clock pins to the tops of the
# pair channels, with a branch to the top's own mux and registers. The stock tree builder then builds only the
# trees below that branch and below the mux. The mux's gate-open flags join the register branch after the tree.
# The branch is padded after the tree so that the top's registers sit at the level of the partitions' registers,
# the mean register arrival that the partition's view writer measures behind each clock pin.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_balance.tcl
export CTS_TRUNK_SEGMENTS = 3
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TAP_BUFFER = sg13g2_buf_16
export CTS_BRANCH_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CTS_BRANCH_TOLERANCE = 0.05

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_post.tcl
