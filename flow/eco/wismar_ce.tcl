# TOP ECO: HOLD GUARD ON THE ROUTED LAYOUT
# The patch after global routing leaves every hold end HOLD_PATCH_MARGIN over by the router's
# estimate, and detailed routing and extraction take some ends below that again. Each end under
# its guard at either corner gets one delay cell in front of its pin here, if its setup slack
# allows. An end is judged on two extractions of the base layout: the router's, which the flow's
# final report reads, and OpenROAD's (extract.tcl), which equals sign-off's. On R15 the two gave
# the worst end at FF 10.58 and 4.36 ps, so a guard on one of them alone had to cover that gap.
#
# The guards come from the clock offsets measured on the base layout (clock_offsets.tcl). The
# top's sign-off counts the port budgets from the mean arrival at the top's own registers, and
# flat timing from the mean over every register of the design, so an input path has less hold
# slack flat by as much as the top's registers trail that mean. Input ends take that offset as
# their guard where it is positive. The reference does not move any other end, whose guard is 0.
set offsets {}
set stream [open $::env(RESULTS_DIR)/6_1_clock_offsets.txt]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line \t] corner own own_mean all all_mean offset
  dict set offsets $corner $offset
}
close $stream
set input_margins [dict map { corner offset } $offsets { expr { max(0.0, $offset) } }]
set register_margins [dict map { corner offset } $offsets { expr { 0.0 } }]
utl::info FLW 988 "ECO hold guard on input ends: [dict map { corner margin } $input_margins { format %.2f $margin }] ps."

set guard_setup 40
set buffer_cell HB2xp67_ASAP7_75t_L
set extractions [list $::env(RESULTS_DIR)/6_1_base.spef $::env(RESULTS_DIR)/6_1_base_rcx.spef]

set inputs [get_ports -quiet [all_inputs]]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs { get_full_name $port }] clk_bb]
set groups [list [get_ports $inputs] $input_margins [all_registers -clock_pins] $register_margins]
set patched {}
set skipped {}
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  foreach spef $extractions {
    foreach corner [dict keys $offsets] {
      read_spef -corner $corner $spef
    }
    foreach { starts margins } $groups {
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

# SLEW GUARD
# Sign-off judges slew on the scan enable tree in both modes, where case analysis holds it
# constant, but this stage reports no slew on a net that case analysis holds. In R14 one such
# net, which setup repair had given an HB1xp67, ended at 325 ps against the library's 320 ps
# limit. With the hold lifted, each buffer or inverter that drives a pin over 90% of the limit
# at SS is swapped for the strong cell of its kind, and its nets are routed again.
set slew_guard 0.9
set strong_cells {BUF BUFx4_ASAP7_75t_L HB BUFx4_ASAP7_75t_L INV INVx4_ASAP7_75t_L}
set limit 320
set_max_transition [expr { $slew_guard * $limit }] [current_design]
unset_case_analysis [get_ports scan_en]
with_output_to_variable text {
  report_check_types -max_slew -violators -corner slow
}
set_case_analysis 0 [get_ports scan_en]
set drivers {}
foreach line [split $text \n] {
  if { ![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if { $net eq "" } {
    utl::warn FLW 999 "ECO: $pin over [expr { $slew_guard * 100 }]% of the slew limit is a port."
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
}
dict for { name pin } $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set strong ""
  dict for { kind cell } $strong_cells {
    if { [string match "${kind}*" $master] } {
      set strong $cell
      break
    }
  }
  if { $strong eq "" || $strong eq $master } {
    utl::warn FLW 996 "ECO: $pin over [expr { $slew_guard * 100 }]% of the slew limit, driven by $name ($master)."
    continue
  }
  replace_cell $name $strong
  lappend ::eco_resized_cells $name
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend ::eco_changed_nets [[$iterm getNet] getName]
    }
  }
  utl::info FLW 997 "ECO: $name from $master to $strong for $pin."
}
set_max_transition $limit [current_design]
utl::info FLW 998 "ECO: [llength $::eco_resized_cells] drivers resized for slew."

# PORT BUFFER GUARD
# Sign-off wants every input port that switches to meet buffers alone. The flow buffers each bare
# port before the clock tree (flow/scripts/port_buffers.tcl), where a repair buffer that already
# stands alone on a port serves as its buffer, but a later setup repair may hang a gate on the
# port's net beside it: in A1's top of R27 it left the OR2 of u_input_stage0.u_data_gate on
# tone_seg0_valid beside rebuffer207. Such gates get one port buffer of their own here.
set guarded {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}
       || $name in $::env(PORT_BUFFER_EXCLUDE) } {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"] {
    if { ![regexp $::env(PORT_BUFFER_MASTERS) [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend loads $pin
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set old_net [$net getName]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads -buffer_name eco_port -net_name eco_port_net
  set new_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] \
    -filter "direction == output"]]]
  lappend ::eco_changed_nets $old_net $new_net
  lappend ::eco_new_cells $buffer
  lappend guarded $name
  utl::info FLW 983 "ECO: port $name met [llength $loads] gates beside its buffers, which now sit behind $buffer."
}
utl::info FLW 984 "ECO: [llength $guarded] ports buffered again."
