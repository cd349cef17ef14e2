# TOP ECO: HOLD ON INPUT PATHS, WITH THE WHOLE DESIGN'S PORT BUDGETS
# The top's constraints count its port budgets from the mean clock arrival at its own
# registers. Flat timing counts them from the mean over every register of the design, partitions
# included, and the top's own registers arrive later than that mean: by 19 ps at SS and 10 ps at
# FF in run R11. An input path that met hold at the top with less slack than that missed it in
# flat timing (-13.1 ps at SS, -7.8 ps at FF, eleven endpoints). Each endpoint of an input path
# therefore gets hold slack of at least the offset plus a guard in the top's own timing.
#
# The guard of about 10 ps covers the gap between the flow's timer and extraction and
# sign-off's: on R11 this stage's timing gave the worst input path -3.7 ps at FF, where
# sign-off's worst hold slack was +2.2 ps.
set margins {fast 20 slow 30}
set guard_setup 40
set buffer_cell BUFx2_ASAP7_75t_L

set inputs [get_ports -quiet [all_inputs]]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs { get_full_name $port }] clk_bb]
set patched {}
set skipped {}
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  dict for { corner margin } $margins {
    foreach { pin slack } [eco_hold_endpoints [get_ports $inputs] $corner $margin] {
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
utl::info FLW 995 "ECO: [llength $patched] hold buffers at [llength [lsort -unique $patched]] input endpoints."
