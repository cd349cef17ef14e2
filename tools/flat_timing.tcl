set session_dir $::env(FLAT_DIR)
set figures [open $session_dir/figures.tsv w]

proc record {key args} {
  puts $::figures [join [concat $key $args] \t]
  flush $::figures
}

# A session that can't read its inputs says why in its figures and ends with 2.
proc fail {text} {
  puts stderr "flat timing: $text"
  record error $text
  close $::figures
  exit 2
}

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  if { [catch { read_liberty $library } message] } {
    fail "can't read $library: $message"
  }
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  if { [catch { read_verilog $netlist } message] } {
    fail "can't read $netlist: $message"
  }
}

# LINK
# A module without a netlist or a Liberty view stops the link, and the link's warnings name it.
set top $::env(FLAT_TOP)
set linked [with_output_to_variable link_text [list link_design {*}$::env(FLAT_LINK_OPTIONS) $top]]
puts $link_text
if { $linked ne "1" } {
  set missing [lsort -unique [lmap { whole name } [regexp -all -inline -line {module (\S+) not found} $link_text] { set name }]]
  if { ![llength $missing] } {
    fail "$top does not link: $linked"
  }
  fail "$top does not link: no netlist or Liberty view of [join $missing {, }]"
}

# PARTITION INSTANCES
set instances {}
foreach { module spef } $::env(FLAT_PARTITIONS) {
  set copies [get_cells -quiet -filter "ref_name == $module" *]
  if { ![llength $copies] } {
    fail "$top has no instance of $module"
  }
  foreach copy $copies {
    lappend instances [get_full_name $copy] $module $spef
  }
}
record instances [lmap { name module spef } $instances { string cat $name=$module }]

# PARASITICS
# Each partition's extraction is read once for every copy, under its instance, and the top's
# own extraction joins them at the partition pins.
set with_spef [expr { $::env(FLAT_TOP_SPEF) ne "" }]
if { $with_spef } {
  if { [catch { read_spef $::env(FLAT_TOP_SPEF) } message] } {
    fail "can't read $::env(FLAT_TOP_SPEF): $message"
  }
  foreach { name module spef } $instances {
    if { [catch { read_spef -path $name $spef } message] } {
      fail "can't read $spef for $name: $message"
    }
  }

  # Drivers without parasitics count only where their net has a load. Tie cells and unused
  # half-adder outputs have none and are left out.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set partial 0
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^Found (\d+) unannotated} $line -> count] } {
      set section unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated} $line -> partial] } {
      set section partial
    } elseif { $section eq "unannotated" && [string trim $line] ne "" } {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if { ![llength $driver] } {
        set driver [get_ports -quiet $name]
      }
      if { ![llength $driver] } {
        fail "report_parasitic_annotation names $name, which is not in the design"
      }
      set net [get_nets -quiet -of_objects $driver]
      if { ![llength $net] || $net eq "NULL" } continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if { [llength $loads] + [llength $outputs] } {
        lappend unannotated $name
      }
    }
  }
  record unannotated [llength $unannotated] [lrange $unannotated 0 9]
  record partial $partial
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  if { [llength $unannotated] + $partial > $limit } {
    fail "[llength $unannotated] loaded nets without parasitics and $partial in part,\
      more than $limit (first: [lrange $unannotated 0 4])"
  }
}

# CONSTRAINTS
# The SDC finds its port budgets from the mean clock arrival once the tree is built. In the
# flat design that mean takes in the partitions' registers too.
set ::clock_tree_built 1
if { [catch { read_sdc $::env(FLAT_SDC) } message] } {
  fail "can't read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# The top's constraints hold no SRAM, so the typical-only derate of the segment's banks is
# set again here. Without it the banks would be timed at the 5% of the other cells.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if { [llength $sram_cells] } {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells
}

# CONSTRAINED ENDPOINTS
# An endpoint bounded only by set_max_delay (the reset synchronizer's first stage) is listed
# by check_setup, so it counts as constrained when a checked path reaches it.
# OpenSTA's with_output_to_variable runs its body in a scope of its own, so each body below is
# a command list with its values already in it.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained {}
set bounded {}
set unclocked 0
set section ""
foreach line [split $text \n] {
  if { [regexp {unconstrained endpoint} $line] } {
    set section endpoints
  } elseif { [regexp {^Warning: There (is|are) (\d+) (register|clock pin|unclocked)} $line -> verb count] } {
    set section clocks
    incr unclocked $count
  } elseif { [regexp {^Warning:} $line] } {
    set section ""
  } elseif { $section eq "endpoints" && [string trim $line] ne "" } {
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if { ![llength $endpoint] } {
      set endpoint [get_ports -quiet $name]
    }
    if { ![llength $endpoint] } {
      fail "check_setup names $name, which is not in the design"
    }
    with_output_to_variable paths [list report_checks -to $endpoint -path_delay max -format end]
    if { [regexp {\((MET|VIOLATED)\)} $paths] } {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}
puts [string trim $text]
record bounded [llength $bounded] $bounded
record unconstrained [llength $unconstrained] [lrange $unconstrained 0 9]
record unclocked $unclocked
if { [llength $unconstrained] } {
  fail "[llength $unconstrained] unconstrained endpoints (first: [lrange $unconstrained 0 4])"
}
if { $unclocked } {
  fail "$unclocked register clock pins have no clock"
}

# SLACK
foreach { side check } { max setup min hold } {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  with_output_to_variable text \
    [list report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full]
  set from ""
  set to ""
  regexp -line {^Startpoint: (\S+)} $text -> from
  regexp -line {^Endpoint: (\S+)} $text -> to
  if { $from eq "" || $to eq "" } {
    fail "the worst $check path names no start or end point"
  }
  record $check [format %.2f $worst] [format %.2f $total] $from $to
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $session_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $session_dir/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $session_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -format end > $session_dir/hold_ends.rpt
report_clock_latency > $session_dir/clock_latency.rpt

record done
close $figures
