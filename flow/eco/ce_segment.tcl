# The masks of edge smoothing reach their gates through buffer branches that the patch copies
# from the base. The repair only sizes the new cells and buffers nets over their slew or load
# limits, because buffers that it added for timing made the mask paths deeper and slower.
set ::eco_repair_buffers 0
source $::env(FLOW_DIR)/eco/apply_patch.tcl
