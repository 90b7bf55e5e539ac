source $::env(LEVEL_DIR)/unfence.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
