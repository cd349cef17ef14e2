source $::env(FLOW_DIR)/scripts/clock_wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_spacing [expr { $::env(TOP_TRUNK_SPACING) * $dbu }]
set ::trunk_cells {}

# CLOCK PINS OF THE PARTITIONS
set clock_net [$block findNet $::env(TOP_CLOCK_NET)]
set pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
    dict set pins [$inst getName] [list $iterm $x $y]
  }
}
if { [dict size $pins] != 5 } {
  utl::error FLW 980 "Expected five partition clock pins on [$clock_net getName], found [dict size $pins]."
}
set partition_bottom [::tcl::mathfunc::min {*}[lmap {name pin} $pins { lindex $pin 2 }]]
set trunk_y [expr { round(([[$block getCoreArea] yMin] + $partition_bottom) / 2.0) }]
set pin_x [dict map {name pin} $pins { lindex $pin 1 }]

# TRUNK
# The port is on the west edge in the south strip. The trunk runs east along the strip to the
# tracker's pin in the middle of the die and forks there: one branch to a node midway between the
# two western segments' pins, one to a node midway between the eastern two, and one that stays at
# the middle for the tracker. Every partition's tap is then the same number of stages from the
# port, and the two segments of a side the same wire from their node.
proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  lappend ::trunk_cells $name
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

proc trunk_run { name from_x to_x y input_net } {
  set stages [expr { max(1, int(ceil(abs($to_x - $from_x) / double($::trunk_spacing)))) }]
  set net $input_net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set x [expr { $from_x + ($to_x - $from_x) * $stage / double($stages) }]
    set net [trunk_buffer "${name}_$stage" $x $y $net]
  }
  return $net
}

set port_sinks [$clock_net getITerms]
set root_x [expr { [[$block getCoreArea] xMin] }]
set root_net [trunk_buffer clock_trunk_root $root_x $trunk_y $clock_net]
set middle_x [lindex [dict get $pins u_tracker] 1]
set middle_net [trunk_run clock_trunk_east $root_x $middle_x $trunk_y $root_net]

set west_x [expr { ([dict get $pin_x u_segment0] + [dict get $pin_x u_segment1]) / 2.0 }]
set east_x [expr { ([dict get $pin_x u_segment2] + [dict get $pin_x u_segment3]) / 2.0 }]
set west_net [trunk_run clock_branch_west $middle_x $west_x $trunk_y $middle_net]
set east_net [trunk_run clock_branch_east $middle_x $east_x $trunk_y $middle_net]
set branch_stages [expr { int(ceil(abs($middle_x - $west_x) / double($::trunk_spacing))) }]

# TAPS
proc delay_chain { name stages input_net x y } {
  set block [ord::get_db_block]
  set net $input_net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set inst [odb::dbInst_create $block $::delay_master "${name}_$stage"]
    lappend ::trunk_cells "${name}_$stage"
    set output [odb::dbNet_create $block "${name}_${stage}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    set net $output
  }
  return $net
}

set taps {}
foreach {name branch_net branch_x} [list u_segment0 $west_net $west_x u_segment1 $west_net $west_x \
    u_segment2 $east_net $east_x u_segment3 $east_net $east_x] {
  dict set taps $name [trunk_buffer "clock_tap_$name" [dict get $pin_x $name] $trunk_y $branch_net]
}
set tracker_net $middle_net
for { set stage 1 } { $stage <= $branch_stages } { incr stage } {
  set tracker_net [trunk_buffer "clock_branch_tracker_$stage" $middle_x $trunk_y $tracker_net]
}
dict set taps u_tracker [trunk_buffer clock_tap_u_tracker $middle_x $trunk_y $tracker_net]

# SINKS ONTO THE TAPS
# Each of the top's own sinks goes to the tap of the nearest partition, or to the tracker's for
# the north strip, whose pilot and phasor stages sit between the tracker and the segments. The
# tree builder then balances them against the partition's insertion below the common tap.
# The input stages' clock gates are the exception: they hang on a chain of delay buffers from the
# net ahead of the tap, which the tree builder leaves as it is, and so clock the tone bus
# registers ahead of the rest. Hold at the tone bus pins is timed against a reference register
# at the mean arrival with the full derates on both clock paths, and gains what they lead by.
set ::delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
set partition_top [::tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : 0 } }]]
set early [dict create]
set moved [dict create]
foreach iterm $port_sinks {
  set inst [$iterm getInst]
  if { [$inst getName] == "clock_trunk_root" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if { [[$inst getMaster] isBlock] } {
    set tap [$inst getName]
  } elseif { $y > $partition_top } {
    set tap u_tracker
  } else {
    set tap ""
    set best 0
    dict for {name px} $pin_x {
      if { $tap == "" || abs($px - $x) < $best } {
        set tap $name
        set best [expr { abs($px - $x) }]
      }
    }
  }
  $iterm disconnect
  if { [string match $::env(TOP_EARLY_SINKS) [$inst getName]] } {
    dict set early [lindex [split [$inst getName] .] 0] [list $tap $iterm]
    continue
  }
  $iterm connect [dict get $taps $tap]
  dict incr moved $tap
}
dict for {tap count} $moved {
  utl::info FLW 981 "Tap of $tap: $count clock sinks."
}

set early_nets {}
# Each early gate has a chain of its own, standing at the gate, so that the long wire from the
# branch is driven by the trunk's buffer and the chain's last buffer drives the gate alone. Two
# gates on one chain (R15, where input stage 3 was nearer to segment 2's pin than to its own)
# left the tree builder to join them with two more buffers, which put both lanes' tone registers
# 60 ps after the others.
dict for {owner sink} $early {
  lassign $sink tap iterm
  set tap_input [[[$block findInst clock_tap_$tap] findITerm A] getNet]
  set location [[$iterm getInst] getLocation]
  set net [delay_chain "clock_early_$owner" $::env(TOP_EARLY_STAGES) $tap_input {*}$location]
  $iterm connect $net
  lappend early_nets [$net getName]
  utl::info FLW 982 "Early sink of $owner on the branch of $tap: $::env(TOP_EARLY_STAGES) delay buffers."
}
set_dont_touch [get_cells $::trunk_cells]
detailed_placement

# TREES BELOW THE GATES
# The registers behind each clock gate get their tree first, so that the trees on the taps are
# balanced with the time behind every gate counted.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match $::env(TOP_CLOCK_GATE) [[$inst getMaster] getName]] } {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -max_skew $::env(CLOCK_SKEW_LIMIT) \
  -buf_list $::env(TOP_CLOCK_BUFFERS)
set ::env(CTS_ARGS) [list -clk_nets [concat [lmap net [dict values $taps] { $net getName }] $early_nets] \
  -max_skew $::env(CLOCK_SKEW_LIMIT) -buf_list $::env(TOP_CLOCK_BUFFERS)]
