source $::env(FLOW_DIR)/scripts/routed.tcl

# HOLD PATCH
# The repair at global routing leaves a few hold endpoints under its margin, and
# detailed routing took one of them from -0.3 to -11.1 ps in R10. Each endpoint still under
# HOLD_PATCH_MARGIN gets a buffer in front of its pin, if its setup slack allows.
set margin $::env(HOLD_PATCH_MARGIN)
set patched {}
for { set round 0 } { $round < 3 } { incr round } {
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [$path endpoint]]
      if { $pin in $pins } {
        continue
      }
      set object [get_pins -quiet $pin]
      if { [llength $object] == 0 } {
        set object [get_ports $pin]
      }
      set setup_path [lindex [find_timing_paths -to $object -path_delay max -corner slow] 0]
      if { $setup_path != "" && [$setup_path slack] < 40e-12 } {
        utl::warn FLW 981 "No hold patch at $pin: its setup slack is [format %.1f [expr { [$setup_path slack] * 1e12 }]] ps."
        continue
      }
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  # An output port's net is held by its port buffer, so the patch goes in front of that buffer,
  # whose dont_touch is lifted for the insertion alone.
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    set port_buffer ""
    if { [llength $object] == 0 } {
      set drivers [get_pins -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == output"]
      set port_buffer [get_cells -of_objects $drivers]
      set object [get_pins [get_full_name $port_buffer]/A]
      unset_dont_touch $port_buffer
    }
    insert_buffer -buffer_cell $::env(HOLD_PATCH_BUFFER) -load_pins $object \
      -buffer_name hold_patch -net_name hold_patch_net
    if { $port_buffer != "" } {
      set_dont_touch $port_buffer
    }
    lappend patched $pin
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 980 "Hold patch: [llength $patched] buffers, at [join [lsort -unique $patched] {, }]."
write_stage_timing 5_patched
