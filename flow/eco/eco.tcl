# ECO ON THE ROUTED LAYOUT
# A stage after the finished base layout, in a flow variant of its own. It reads the base's
# filled database with its constraints and extraction, applies the level's edits
# (flow/eco/LEVEL.tcl), places only the new cells, and routes only the nets whose pins changed.
# It writes 6_1_fill.odb of the variant, from which the stock final report and GDS steps go on.
# Nothing is written unless every step succeeds, so a failed ECO leaves no database behind.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_base.odb 6_1_base.sdc

# CONSTRAINTS AND PARASITICS
# Port budgets count from the mean clock arrival at this layout's registers, so the level's SDC
# is read again with the tree built, as after clock tree synthesis. The base's extraction serves
# both corners, as in the final report.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_base.spef
}

set block [ord::get_db_block]
set ::eco_changed_nets {}
set ::eco_new_cells {}
set ::eco_resized_cells {}

# The worst hold and setup slack at a pin, in ps, from the end-format report of one corner.
proc eco_pin_slack { pin side corner } {
  with_output_to_variable text {
    report_checks -to $pin -path_delay $side -corner $corner -format end
  }
  foreach line [split $text \n] {
    if { [regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $line -> slack] } {
      return $slack
    }
  }
  return ""
}

# Endpoints of the paths from the given start points with hold slack under a margin, as
# {pin slack} pairs, read from the end-format report of one corner.
proc eco_hold_endpoints { from corner margin } {
  with_output_to_variable text {
    report_checks -from $from -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  set found {}
  set rows 0
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} \
            $line -> pin slack] } {
      incr rows
      if { $slack < $margin } {
        lappend found $pin $slack
      }
    } elseif { [regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} \
                  $line -> pin slack] } {
      incr rows
      if { $slack < $margin } {
        lappend found $pin $slack
      }
    }
  }
  if { $rows == 0 } {
    error "ECO: the hold report from $corner names no endpoint"
  }
  return $found
}

# A buffer in front of one load pin. The net that fed the pin and the new net are both rerouted.
proc eco_buffer_in_front { pin cell } {
  set object [get_pins $pin]
  set old_net [get_full_name [get_nets -of_objects $object]]
  insert_buffer -buffer_cell $cell -load_pins $object -buffer_name eco_hold -net_name eco_hold_net
  set new_net [get_full_name [get_nets -of_objects $object]]
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] \
    -filter "direction == output"]]]
  lappend ::eco_changed_nets $old_net $new_net
  lappend ::eco_new_cells $buffer
  return $buffer
}

# EDITS
remove_fillers
global_route -start_incremental
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
source $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).tcl
if { [llength $::eco_new_cells] == 0 } {
  utl::info FLW 990 "ECO: no edit was needed."
}

# PLACEMENT
# The cells of the base stay where they are: only new and resized cells move to legal sites.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && [$inst getName] ni $::eco_resized_cells
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
foreach name [lsort -unique $::eco_changed_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "ECO: net $name is not in the layout"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  error "ECO: the layout has unrouted nets after detailed routing"
}
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  error "ECO: detailed routing left violations, see $drc_report"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

utl::info FLW 991 "ECO: [llength $::eco_new_cells] cells added, [llength [lsort -unique $::eco_changed_nets]] nets rerouted."
set stream [open $::env(REPORTS_DIR)/6_0_eco.txt w]
puts $stream "cells added: [llength $::eco_new_cells]"
puts $stream "nets rerouted: [llength [lsort -unique $::eco_changed_nets]]"
puts $stream "cells resized: [llength $::eco_resized_cells]"
foreach cell $::eco_new_cells {
  puts $stream "  $cell"
}
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
