# The tracker's edit applies the partition's list of barred cells before its repair, as the
# segment's does, so that no fractional-drive cell enters the layout. Hold at the changed pins
# takes BUFx2, the cell that the partition's own hold repair uses.
set ::eco_dont_use 1
set ::eco_hold_cell BUFx2_ASAP7_75t_L
# B1's new flops, whose registers that share their gated clock lie 45 to 70 um away, move next
# to them.
if { [info exists ::env(ECO_FLOP_REACH)] } {
  set ::eco_flop_reach $::env(ECO_FLOP_REACH)
}
source $::env(FLOW_DIR)/eco/apply_patch.tcl
