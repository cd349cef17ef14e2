source $::env(FLOW_DIR)/eco/apply_patch.tcl
