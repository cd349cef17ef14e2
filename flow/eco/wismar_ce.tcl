# TOP ECO: HOLD GUARD ON THE ROUTED LAYOUT
# The patch after global routing leaves every hold end HOLD_PATCH_MARGIN over by the router's
# estimate, and detailed routing and extraction take some ends below zero again (R13: -9.7 ps at
# SS before this stage). Each end under the guard at either corner gets one delay cell in front of
# its pin here, if its setup slack allows. The guard covers the gap between this stage's timing
# and sign-off's, about 6 ps on R11 (-3.7 ps here against +2.2 ps at sign-off).
#
# The top's registers are clocked from the trunk ahead of the mean over all registers (R13), so
# flat timing counts its port budgets from a later mean than the top does, which favours hold at
# the inputs, and no term for that offset is added.
set margins {fast 8 slow 8}
set guard_setup 40
set buffer_cell HB2xp67_ASAP7_75t_L

set inputs [get_ports -quiet [all_inputs]]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs { get_full_name $port }] clk_bb]
set starts [concat [get_ports $inputs] [all_registers -clock_pins]]
set patched {}
set skipped {}
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  dict for { corner margin } $margins {
    foreach { pin slack } [eco_hold_endpoints $starts $corner $margin] {
      if { $pin in $pins || $pin in $skipped } {
        continue
      }
      if { [llength [get_pins -quiet $pin]] == 0 } {
        # An output port fed straight from an input has no cell pin to buffer.
        lappend skipped $pin
        utl::warn FLW 992 "ECO: $pin misses the hold margin ($slack ps at $corner) and is a port."
        continue
      }
      set setup [eco_pin_slack [get_pins $pin] max slow]
      if { $setup ne "" && $setup < $guard_setup } {
        lappend skipped $pin
        utl::warn FLW 993 "ECO: no hold buffer at $pin ($slack ps at $corner): setup slack $setup ps."
        continue
      }
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    eco_buffer_in_front $pin $buffer_cell
    lappend patched $pin
  }
  utl::info FLW 994 "ECO round $round: [llength $pins] hold buffers."
}
utl::info FLW 995 "ECO: [llength $patched] hold buffers at [llength [lsort -unique $patched]] endpoints."
