# The masks of edge smoothing reach their gates through buffer branches that the patch copies
# from the base. The repair only sizes the new cells and buffers nets over their slew or load
# limits, because buffers that it added for timing everywhere took the patch over its limit of
# cells (513 added).
set ::eco_repair_buffers 0
set ::eco_dont_use 1
# Hold at the changed pins takes BUFx2, the cell that the partition's own hold repair uses: the
# stage's default HB2xp67 is a fractional-drive cell, which the partition bars.
set ::eco_hold_cell BUFx2_ASAP7_75t_L

# CONTROL[1] starts operand paths, and its nearest free-running leaf reached it at 313 ps, 48 ps
# after the operand registers' gated leaves. New flops take the earliest leaf within 40 um.
set ::eco_leaf_reach 40

# With the limit nearly reached, the last ps of the operand paths come from threshold swaps on
# the base's cells along them.
set ::eco_swap_margin 40
source $::env(FLOW_DIR)/eco/apply_patch.tcl
