# SRAM CLOCK PINS ON THE TREE
# The banks nearest to one tree buffer of level SRAM_CLOCK_LEVEL, on the net that they left,
# share a tap buffer placed next to it, which keeps the long wire off the tree buffer (a BUFx2
# of the tree once drove two banks at a slew of 420 ps). Each bank then has a buffer of its own
# beside its clock pin. With the 25 fF pins at the end of the 100 um wire, the placement
# estimate gave their clock about 60 ps more delay at FF than extraction, and hold repair
# buffered the banks' inputs.
set block [ord::get_db_block]
set level $::env(SRAM_CLOCK_LEVEL)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_net
  set pin [[$block findInst $inst_name] findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set best ""
  set best_distance 0
  foreach tree_buffer [$block getInsts] {
    if { ![string match "clkbuf_${level}_*_$root_net" [$tree_buffer getName]] } {
      continue
    }
    set box [$tree_buffer getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                         abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $tree_buffer
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 973 "No tree buffer of level $level on $root_net for $inst_name."
  }
  dict lappend taps [$best getName] $inst_name
}

# TAP BUFFERS
set tap_index 0
set bank_index 0
dict for {tree_name bank_names} $taps {
  set tree_buffer [$block findInst $tree_name]
  set tree_net ""
  foreach iterm [$tree_buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set tree_net [$iterm getNet]
    }
  }
  set tap [odb::dbInst_create $block $buffer_master "sram_clock_tap_$tap_index"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$tap_index"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $tree_net
  [$tap findITerm Y] connect $tap_net
  set box [$tree_buffer getBBox]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED

  # BANK BUFFERS
  # Each starts outside the bank at its clock pin, on the side that the pin faces. The
  # legalizer takes it to the nearest row.
  foreach bank_name $bank_names {
    set bank [$block findInst $bank_name]
    set pin [$bank findITerm $::env(SRAM_CLOCK_PIN)]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$bank_index"]
    set net [odb::dbNet_create $block "sram_clock_net_$bank_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set bank_box [$bank getBBox]
    set pin_box [$pin getBBox]
    if { [$pin_box xMin] - [$bank_box xMin] < [$bank_box xMax] - [$pin_box xMax] } {
      set x [expr { [$bank_box xMin] - [$buffer_master getWidth] }]
    } else {
      set x [$bank_box xMax]
    }
    set y [expr { min([$pin_box yMin], [$bank_box yMax] - [$buffer_master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 974 "$bank_name clocked through sram_clock_buffer_$bank_index and\
      sram_clock_tap_$tap_index from [$tree_net getName]."
    incr bank_index
  }
  incr tap_index
}
global_connect
