# FUNCTIONAL PATCH
# The patch in ECO_PATCH comes from scripts/eco_patch.py and names every cell and net as the
# layout does, with the brackets of synthesized names escaped.
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_removed_cells {}
set ::eco_rewired_pins 0

# BASE CELLS LOCKED
# The repair and the hold cells below legalize what they insert, which moved a base cell of the
# tracker by one site. The base's cells stay locked until the ECO's detailed placement.
set base_locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend base_locked [$inst getName]
  }
}

proc patch_changed { net } {
  lappend ::eco_changed_nets [$net getName]
}

proc patch_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "Patch: no cell $name in the layout."
  }
  return $inst
}

# The net that a reference of the patch names: a net the patch adds, the net on a pin of the
# layout, or an input port's net.
proc patch_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $first]
      }
    }
    pin {
      set net [[[patch_inst $first] findITerm $second] getNet]
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    default {
      utl::error FLW 961 "Patch: cannot connect to $reference."
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 962 "Patch: $reference has no net in the layout."
  }
  return $net
}

proc patch_distance { first second } {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr { abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) }]
}

proc patch_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 963 "Patch: [$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    patch_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  patch_changed $net
  return $old
}

# READ
set cells {}
set flops {}
set connections {}
set clocks {}
set rewires {}
set removals {}
set stream [open $::env(ECO_PATCH)]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    cell { lappend cells [lrange $words 1 2] }
    flop { lappend flops [lrange $words 1 2] }
    connect { lappend connections [lrange $words 1 end] }
    clock { lappend clocks [lrange $words 1 end] }
    rewire { lappend rewires [lrange $words 1 end] }
    remove { lappend removals [lindex $words 1] }
    default { utl::error FLW 964 "Patch: cannot read '$line'." }
  }
}
close $stream

# NEW CELLS
# Flops come in as their scan twins, as the scan swap does after the floorplan.
foreach entry [concat $cells $flops] {
  lassign $entry name master_name
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(S?L|R)$} $master_name -> drive vt] } {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" || [$block findInst $name] != "NULL" } {
    utl::error FLW 965 "Patch: cannot add $name ($master_name)."
  }
  odb::dbInst_create $block $master $name
  lappend ::eco_new_cells $name
}
foreach entry $connections {
  lassign $entry name pin kind
  patch_connect [patch_inst $name] $pin [patch_net [lrange $entry 2 end]]
}

# REWIRED PINS
set sweep {}
foreach entry $rewires {
  lassign $entry name pin
  set old [patch_connect [patch_inst $name] $pin [patch_net [lrange $entry 2 end]]]
  if { $old != "NULL" } {
    lappend sweep $old
  }
  incr ::eco_rewired_pins
}

# REMOVED REGISTERS
# A removed scan flop is taken out of its chain, so the chain closes over it. The chain can pass
# through hold buffers on its way to the next scan input, so a buffer or inverter whose loads
# all lead to scan inputs moves to the flop's scan input as well.
proc scan_path_load { iterm } {
  if { [[$iterm getMTerm] getName] == "SI" } {
    return 1
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isSequential] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  set output "NULL"
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] } {
      set output [$pin getNet]
    }
  }
  if { $output == "NULL" || [llength [$output getBTerms]] > 0 } {
    return 0
  }
  foreach load [$output getITerms] {
    if { [$load isInputSignal] && ![scan_path_load $load] } {
      return 0
    }
  }
  return 1
}

foreach name $removals {
  set inst [patch_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if { $output != "NULL" && $scan_in != "NULL" } {
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] && [scan_path_load $iterm] } {
        patch_connect [$iterm getInst] [[$iterm getMTerm] getName] $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      patch_changed $net
      lappend sweep $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed_cells $name
}

# SWEEP
# A combinational cell whose outputs no longer reach a pin or port is removed, and its inputs are
# looked at in turn. Registers, clock gates and macros stay, whatever they drive.
set sweep [lsort -unique [lmap net $sweep { $net getName }]]
while { [llength $sweep] > 0 } {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  if { [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$driver getMaster] getName]] } {
    continue
  }
  set inputs {}
  set outputs {}
  set used 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if { $other == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs [$other getName]
    } elseif { [llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0 } {
      set used 1
    } else {
      lappend outputs $other
    }
  }
  if { $used } {
    continue
  }
  lappend ::eco_removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    lappend ::eco_changed_nets $input
    lappend sweep $input
  }
}

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells on its nets, in rounds, so that a
# cell between new cells only takes its neighbours' places. The detailed placement that follows
# moves it to a legal site.
set unplaced $::eco_new_cells
for { set round 0 } { $round < 8 && [llength $unplaced] > 0 } { incr round } {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour != $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} } {
          set box [$neighbour getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend waiting $name
      continue
    }
    $inst setLocation [expr { round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
      [expr { round([::tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 966 "Patch: no place found for [llength $unplaced] cells, such as [lindex $unplaced 0]."
}

# BUFFERED INPUTS
# A new cell that reads a net of the layout reads it from the nearest buffer of that net's buffer
# tree, and from the driver itself only where the net has no buffer. On the tracker, a read
# multiplexer hung on a register output that the repair had buffered made that register's
# multiplier path 60 ps slower.
proc patch_tree_below { net } {
  set tree [list $net]
  for { set index 0 } { $index < [llength $tree] } { incr index } {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

proc patch_tree { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # A tree that the patch builds keeps its branches as they are.
  if { $driver != "NULL" && [dict exists $::eco_new_names [[$driver getInst] getName]] } {
    return [list $net]
  }
  return [patch_tree_below $net]
}

set new_names [dict create]
foreach name $::eco_new_cells {
  dict set new_names $name 1
}
set ::eco_new_names $new_names
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set best $net
    set best_distance ""
    set tree [patch_tree $net]
    if { [llength $tree] > 1 } {
      set tree [lrange $tree 1 end]
    }
    # A branch below the cell itself, as where the patch copies a buffer tree, would close a
    # loop.
    set below [dict create]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        foreach branch [patch_tree_below [$output getNet]] {
          dict set below [$branch getName] 1
        }
      }
    }
    foreach candidate $tree {
      if { [dict exists $below [$candidate getName]] } {
        continue
      }
      foreach other [$candidate getITerms] {
        if { [$other isOutputSignal] && ![dict exists $new_names [[$other getInst] getName]] } {
          set distance [patch_distance $inst [$other getInst]]
          if { $best_distance eq "" || $distance < $best_distance } {
            set best $candidate
            set best_distance $distance
          }
        }
      }
    }
    if { $best != $net } {
      patch_connect $inst [[$iterm getMTerm] getName] $best
    }
  }
}

# CLOCK AND SCAN OF NEW FLOPS
# Each new flop takes the clock leaf and the scan enable of the nearest register that shares its
# clock, and joins the scan chain right after the nearest flop whose output feeds a scan input.
set chain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] && ![dict exists $new_names [$inst getName]] } {
    lappend chain_flops $inst
  }
}

# A leaf takes at most two new sinks, so that its slew and the skew to its own sinks stay near
# what the tree was built for.
set added_sinks [dict create]
foreach entry $clocks {
  set flop [patch_inst [lindex $entry 0]]
  set nearest "NULL"
  foreach name [lrange $entry 1 end] {
    set peer [patch_inst $name]
    set leaf [[[$peer findITerm CLK] getNet] getName]
    if { [dict exists $added_sinks $leaf] && [dict get $added_sinks $leaf] >= 2 } {
      continue
    }
    if { $nearest == "NULL" || [patch_distance $flop $peer] < [patch_distance $flop $nearest] } {
      set nearest $peer
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 967 "Patch: no register shares the clock of [$flop getName]."
  }
  # Where the edit asks for it, the flop takes the earliest leaf among the registers within reach
  # instead, which gives its paths out the clock's lead.
  if { [info exists ::eco_leaf_reach] } {
    set earliest ""
    foreach name [lrange $entry 1 end] {
      set peer [patch_inst $name]
      set leaf [[[$peer findITerm CLK] getNet] getName]
      if { ([dict exists $added_sinks $leaf] && [dict get $added_sinks $leaf] >= 2)
           || [patch_distance $flop $peer] > $::eco_leaf_reach * [$block getDbUnitsPerMicron] } {
        continue
      }
      set arrival [get_property [get_pins "[$peer getName]/CLK"] arrival_max_rise]
      if { $earliest eq "" || $arrival < $earliest } {
        set earliest $arrival
        set nearest $peer
      }
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  patch_connect $flop CLK $leaf
  dict incr added_sinks [$leaf getName]
  patch_connect $flop SE [[$nearest findITerm SE] getNet]
  # Where the edit asks for it, a new flop farther than eco_flop_reach (um) from the register
  # whose leaf it takes moves next to that register, and the detailed placement finds it a free
  # site there. A leaf wire of 45 to 70 um took the clock transition at B1's tracker's new flops
  # to 77 ps at TT, over the limit of 60 ps.
  if { [info exists ::eco_flop_reach]
       && [patch_distance $flop $nearest] > $::eco_flop_reach * [$block getDbUnitsPerMicron] } {
    set box [$nearest getBBox]
    $flop setLocation [$box xMin] [$box yMin]
  }

  set before "NULL"
  foreach candidate $chain_flops {
    set output [[$candidate findITerm QN] getNet]
    if { $output == "NULL" || [llength [$output getBTerms]] > 0 } {
      continue
    }
    set feeds 0
    foreach iterm [$output getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        incr feeds
      }
    }
    if { $feeds != 1 } {
      continue
    }
    if { $before == "NULL" || [patch_distance $flop $candidate] < [patch_distance $flop $before] } {
      set before $candidate
    }
  }
  if { $before == "NULL" } {
    utl::error FLW 968 "Patch: no scan chain to put [$flop getName] on."
  }
  set chain_net [[$before findITerm QN] getNet]
  set flop_output [[$flop findITerm QN] getNet]
  if { $flop_output == "NULL" } {
    set flop_output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $flop_output
  }
  foreach iterm [$chain_net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      patch_connect [$iterm getInst] SI $flop_output
    }
  }
  patch_connect $flop SI $chain_net
  lappend chain_flops $flop
  set arrival [get_property [get_pins "[$nearest getName]/CLK"] arrival_max_rise]
  utl::info FLW 969 "Patch: [$flop getName] on the clock of [$nearest getName]\
    ([format %.1f $arrival] ps, [format %.1f [expr { [patch_distance $flop $nearest] / double([$block getDbUnitsPerMicron]) }]] um),\
    in the chain after [$before getName]."
}

# SIZES OF THE NEW CELLS
# The new cells come with the sizes that synthesis chose without wires. While the repair works,
# every other cell and every net that no new cell touches is held with dont_touch, so it can
# size new cells and buffer only the nets of the patch. With all nets free it put 220 buffers on
# nets that the patch does not touch, and with no buffering at all a read multiplexer on a
# register output that also starts a CORDIC path cost that path 30 ps.
set touched [dict create]
foreach name $::eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
# The level's barred cells hold for the repair too, where the edit asks for it: the segment's new
# CONTROL[1] flop came out of it as an SLVT SDFHx4, which the partitions bar for flops.
if { [info exists ::eco_dont_use] && $::eco_dont_use } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
if { [info exists ::eco_repair_buffers] && !$::eco_repair_buffers } {
  repair_design
  repair_timing -setup -setup_margin 12 -skip_gate_cloning -skip_pin_swap -skip_last_gasp \
    -skip_buffering
} else {
  repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_pin_swap -skip_last_gasp
}


# THRESHOLD SWAPS
# Where the edit asks for it, the base's own gates on paths through new cells under the margin at
# SS take the SLVT flavor of their master. Flops, latches and clock gates stay in LVT. The flavors share their footprint and pins, so no cell
# moves and no wire changes, and the cells count as resized.
set swapped {}
if { [info exists ::eco_swap_margin] } {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::eco_swap_margin]
  set through 0
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if { [llength $cells] > 0 } {
        lappend names [get_full_name $cells]
      }
    }
    set patched 0
    foreach name $names {
      if { [dict exists $new_names $name] } {
        set patched 1
        break
      }
    }
    if { !$patched } {
      continue
    }
    incr through
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if { $inst == "NULL" || [dict exists $new_names $name] || $name in $swapped } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] } {
        continue
      }
      if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] } {
        continue
      }
      set faster_master [[ord::get_db] findMaster $faster]
      if { $faster_master == "NULL" } {
        continue
      }
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $faster_master
      $inst setDoNotTouch $touch
      lappend swapped $name
    }
  }
  utl::info FLW 974 "Patch: [llength $swapped] cells of the base on $through paths through the\
    patch under $::eco_swap_margin ps take SLVT."
  set stream [open $::env(REPORTS_DIR)/6_0_patch_swaps.txt w]
  foreach name $swapped {
    puts $stream $name
  }
  close $stream
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# HOLD AT THE CHANGED PINS
# A pin that the patch connected gets a delay cell in front of it where it misses the hold margin
# at either corner, as the top's ECO does, and only if its setup slack allows.
set hold_pins {}
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend hold_pins "$name/D" "$name/SI"
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend hold_pins "[[$iterm getInst] getName]/SI"
      }
    }
  }
}
# A rewired cell that the sweep removed has no pin left to hold.
foreach entry $rewires {
  if { [$block findInst [lindex $entry 0]] != "NULL" } {
    lappend hold_pins "[lindex $entry 0]/[lindex $entry 1]"
  }
}
# The top allows the hold cells HB*xp67; a partition bars every fractional-drive cell, and its
# edit names the cell that its own flow repairs hold with (::eco_hold_cell).
set hold_cell HB2xp67_ASAP7_75t_L
if { [info exists ::eco_hold_cell] } {
  set hold_cell $::eco_hold_cell
}
set hold_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set patched 0
  foreach pin [lsort -unique $hold_pins] {
    set worst ""
    foreach corner {fast slow} {
      set slack [eco_pin_slack [get_pins $pin] min $corner]
      if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
        set worst $slack
      }
    }
    if { $worst eq "" || $worst >= 10 } {
      continue
    }
    set setup [eco_pin_slack [get_pins $pin] max slow]
    if { $setup ne "" && $setup < 40 } {
      utl::warn FLW 971 "Patch: no hold cell at $pin ($worst ps): setup slack $setup ps."
      continue
    }
    eco_buffer_in_front $pin $hold_cell
    incr patched
  }
  incr hold_buffers $patched
  if { $patched == 0 } {
    break
  }
}
utl::info FLW 972 "Patch: $hold_buffers hold cells."

# Cells that the repair added or sized change their nets too.
set ::eco_new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    lappend ::eco_new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend ::eco_changed_nets [[$iterm getNet] getName]
      }
    }
  }
}

# Worst path after the repair
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
# With ECO_OVER_LIMIT = warn a patch over the limit is laid out all the same, so that the layout
# exists and sign-off reports the miss.
if { [info exists ::env(ECO_CELL_LIMIT)] && [llength $::eco_new_cells] > $::env(ECO_CELL_LIMIT) } {
  set message "Patch: [llength $::eco_new_cells] cells added, over the limit of $::env(ECO_CELL_LIMIT)."
  if { [info exists ::env(ECO_OVER_LIMIT)] && $::env(ECO_OVER_LIMIT) eq "warn" } {
    utl::warn FLW 976 $message
  } else {
    utl::error FLW 973 $message
  }
}

# Nets that the sweep removed have nothing left to route.
set changed {}
foreach name [lsort -unique $::eco_changed_nets] {
  if { [$block findNet $name] != "NULL" } {
    lappend changed $name
  }
}
set ::eco_changed_nets $changed

global_connect
set report [open $::env(REPORTS_DIR)/6_0_patch.txt w]
puts $report "cells added: [llength $::eco_new_cells]"
puts $report "cells removed: [llength $::eco_removed_cells]"
puts $report "pins rewired: $::eco_rewired_pins"
puts $report "nets changed: [llength [lsort -unique $::eco_changed_nets]]"
foreach name $::eco_removed_cells {
  puts $report "  removed $name"
}
close $report
utl::info FLW 970 "Patch: [llength $::eco_new_cells] cells added,\
  [llength $::eco_removed_cells] removed, $::eco_rewired_pins pins rewired."

foreach name $base_locked {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
