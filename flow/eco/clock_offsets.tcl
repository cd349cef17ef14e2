# CLOCK OFFSETS OF THE BASE LAYOUT
# The mean clock arrival at the level's own registers and at every register of the design timed
# flat, at each corner. The level's sign-off counts port budgets from the first and flat timing
# from the second, so their difference moves every port path between the two. The partitions come
# in with their routed netlists and extractions.
set partitions $::env(ECO_PARTITIONS)
set modules [lmap { module netlist spef } $partitions { set module }]

# LIBRARIES
# The partitions' timing views are left out, so that their netlists are linked instead.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library [concat $::env([string toupper $corner]_LIB_FILES) $::env(ECO_FLAT_LIBS)] {
    set view 0
    foreach module $modules {
      if { [string match "${module}_*.lib" [file tail $library]] } {
        set view 1
      }
    }
    if { !$view } {
      read_liberty -corner $corner $library
    }
  }
}

# NETLISTS AND PARASITICS
read_verilog $::env(RESULTS_DIR)/6_1_base.v
foreach { module netlist spef } $partitions {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_base_rcx.spef
  foreach { module netlist spef } $partitions {
    foreach copy [get_cells -filter "ref_name == $module" *] {
      read_spef -corner $corner -path [get_full_name $copy] $spef
    }
  }
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Each register's arrival is taken midway between early and late, as the port budgets take it.
# Clock gates and SRAMs are sinks of the tree but not registers.
proc mid_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set at [string first "(clk_bb ^) r " $text]
  if { $at < 0 || [scan [string range $text [expr { $at + 13 }] end] %f:%f early late] != 2 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

set registers {}
foreach pin [all_registers -rise_clock clk_bb -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      set gate 1
    }
  }
  if { !$gate } {
    lappend registers $pin [expr { [string first / [get_full_name $cell]] < 0 }]
  }
}

set stream [open $::env(RESULTS_DIR)/6_1_clock_offsets.txt w]
puts $stream "corner\town_registers\town_mean_ps\tall_registers\tall_mean_ps\toffset_ps"
foreach corner $::env(CORNERS) {
  set own {}
  set all {}
  foreach { pin is_own } $registers {
    set time [mid_arrival $pin $corner]
    if { $time eq "" } {
      utl::error FLW 986 "No clk_bb arrival at [get_full_name $pin] at $corner."
    }
    lappend all $time
    if { $is_own } {
      lappend own $time
    }
  }
  set own_mean [expr { [tcl::mathop::+ {*}$own] / [llength $own] }]
  set all_mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  puts $stream [format "%s\t%d\t%.2f\t%d\t%.2f\t%.2f" $corner [llength $own] $own_mean [llength $all] \
    $all_mean [expr { $own_mean - $all_mean }]]
  utl::info FLW 987 [format "Clock at %s: own registers %.2f ps, all %d registers %.2f ps, offset %.2f ps." \
    $corner $own_mean [llength $all] $all_mean [expr { $own_mean - $all_mean }]]
}
close $stream
