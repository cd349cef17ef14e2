proc fail {text} {
  puts stderr "hand-off: $text"
  exit 2
}

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set clock_name clk_bb

# LIBRARIES AND LAYOUT
# Only this corner's libraries are loaded. With several corners in one session a written view
# takes the slow clock-to-output at every corner.
foreach library $::env(HANDOFF_LIBERTY) {
  if { [catch { read_liberty $library } message] } {
    fail "can't read $library: $message"
  }
}
if { [catch { read_db $::env(HANDOFF_ODB) } message] } {
  fail "can't read $::env(HANDOFF_ODB): $message"
}
if { [[ord::get_db_block] getName] ne $level } {
  fail "$::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $level"
}

# PARASITICS
# The timer sees the extraction only once it is written and read back.
set spef $::env(HANDOFF_SPEF)
if { $::env(HANDOFF_EXTRACT) } {
  define_process_corner -ext_model_index $::env(HANDOFF_RULES_MODEL) $corner
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
}
if { ![file exists $spef] } {
  fail "no parasitics at $spef"
}
read_spef $spef

# CONSTRAINTS
# Port budgets count from the mean clock arrival, which the SDC finds only with the tree built.
set ::clock_tree_built 1
if { [catch { read_sdc $::env(HANDOFF_SDC) } message] } {
  fail "can't read $::env(HANDOFF_SDC): $message"
}
set_propagated_clock [all_clocks]

# TIMING VIEW AND ABSTRACT
# The view's SDC has no set_driving_cell, which would count the clock port's driver into every
# arc, and no source latency, which the model would otherwise hold.
if { $::env(HANDOFF_TASK) eq "view" } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIBERTY_OUT)
  if { [info exists ::env(HANDOFF_LEF_OUT)] } {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
  }
  exit 0
}

# PORT BUDGETS AS NUMBERS
# The SDC is written back with each reference register's pin replaced by that register's clock
# arrival at this corner, counted from the clock edge at the port: the late arrival for -max and
# the early one for -min, as the timer takes them from the pin. An input's external arrival
# follows the register, so the arrival is added to its delay, and an output's external capture
# follows it, so the arrival is taken from its delay. The mean alone would differ from the
# signed-off checks by the derated spread of the tree.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    fail "no clock arrival at $pin"
  }
  list $early $late
}

set mean [mean_clock_arrival $clock_name]
if { $mean == 0.0 } {
  fail "no clock arrival at the registers of $level"
}
set written $::env(HANDOFF_SDC_OUT).written
write_sdc -no_timestamp $written

set stream [open $written]
set text [string map [list "\\\n" ""] [read $stream]]
close $stream

set reference_pin {\s+-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]}
set arrivals {}
set lines {}
set replaced 0
foreach line [split $text \n] {
  if { [regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s} $line -> side delay] \
         && [regexp $reference_pin $line -> pin] } {
    if { ![dict exists $arrivals $pin] } {
      dict set arrivals $pin [clock_arrival $pin]
    }
    lassign [dict get $arrivals $pin] early late
    if { [regexp {\s-max\s} $line] && ![regexp {\s-min\s} $line] } {
      set arrival $late
    } elseif { [regexp {\s-min\s} $line] && ![regexp {\s-max\s} $line] } {
      set arrival $early
    } else {
      fail "a port delay for both -min and -max: $line"
    }
    set shift [expr { $side eq "input" ? $arrival : -$arrival }]
    set rest [regsub $reference_pin [string range $line [string length "set_${side}_delay $delay"] end] ""]
    set line "set_${side}_delay [format %.4f [expr { $delay + $shift }]]$rest"
    incr replaced
  }
  if { [string match "*reference_pin*" $line] } {
    fail "a reference pin is left in: $line"
  }
  lappend lines $line
}
file delete $written
if { $replaced == 0 } {
  fail "$::env(HANDOFF_SDC) gives no port delay from the mean clock arrival"
}

set numeric [open $::env(HANDOFF_SDC_OUT) w]
puts $numeric "# Port delays count from the clock edge at $clock_name. Corner $corner: mean clock arrival at the"
puts $numeric "# registers of $level [format %.1f $mean] ps, and at the reference register of the port budgets"
dict for {pin times} $arrivals {
  puts $numeric "# ($pin) [format %.1f [lindex $times 0]] ps early and [format %.1f [lindex $times 1]] ps late."
}
puts $numeric [join $lines \n]
close $numeric
dict for {pin times} $arrivals {
  puts "hand-off: $level $corner: mean clock arrival [format %.2f $mean] ps, reference register\
    [format %.2f [lindex $times 0]] ps early, [format %.2f [lindex $times 1]] ps late; $replaced port delays written as numbers"
}
exit 0
