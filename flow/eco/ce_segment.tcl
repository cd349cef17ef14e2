# The masks of edge smoothing reach their gates through buffer branches that the patch copies
# from the base. The repair only sizes the new cells and buffers nets over their slew or load
# limits, because buffers that it added for timing everywhere took the patch over its limit of
# cells (513 added).
set ::eco_repair_buffers 0

# A1's segment is A0's routed segment with the output pass mend, whose enable cones reach the
# phasor generator's clock gate through nine new gates. Its repair may buffer, and the patch is
# far below the limit.
if { [info exists ::env(ECO_REPAIR_BUFFERS)] } {
  set ::eco_repair_buffers $::env(ECO_REPAIR_BUFFERS)
}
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

# B1's segment, B0's patch on A1's segment, missed setup by 0.15 ps at sign-off with this margin.
# Its swaps reach the gates under 60 ps.
if { [info exists ::env(ECO_SWAP_MARGIN)] } {
  set ::eco_swap_margin $::env(ECO_SWAP_MARGIN)
}
source $::env(FLOW_DIR)/eco/apply_patch.tcl
