source $::env(FLOW_DIR)/scripts/stage_timing.tcl

# The extracted parasitics are read for each corner, since one read serves the first corner alone.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_stage_timing 6_final

# SOURCE OF THE TIMING VIEWS
# A partition's views are written from this copy, one corner a session. Its SDC has no
# set_driving_cell, which would count the clock port's driver into every arc of the view, and
# its parasitics are the final extraction.
if { [info exists ::env(VIEW_SOURCE)] } {
  set stem $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
  write_db $stem.odb
  write_sdc $stem.full.sdc
  set full [open $stem.full.sdc]
  set view_sdc [open $stem.sdc w]
  while { [gets $full line] >= 0 } {
    if { ![string match "set_driving_cell*" $line] } {
      puts $view_sdc $line
    }
  }
  close $full
  close $view_sdc
  file delete $stem.full.sdc
  file copy -force $::env(RESULTS_DIR)/6_final.spef $stem.spef
}

# SRAM INPUT HOLD BUFFERS
# Hold buffers that the repair put in front of the banks' inputs, counted once each. The walk
# back from each pin stops at the first cell that is not a hold buffer, so the buffers ahead of
# an inverter or gate are counted separately, over the inputs' whole fan-in up to the registers.
if { [info exists ::env(SRAM_MASTER)] } {
  set block [ord::get_db_block]
  set hold_buffers {}
  set bank_inputs 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == $::env(SRAM_CLOCK_PIN) } {
        continue
      }
      incr bank_inputs
      set net [$iterm getNet]
      while { $net != "NULL" } {
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
          }
        }
        if { $driver == "" || ![string match hold* [$driver getName]] } {
          break
        }
        dict set hold_buffers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }

  set bank_pins {}
  set banks [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != $::env(SRAM_CLOCK_PIN) } {
      lappend bank_pins $pin
    }
  }
  set fanin_buffers 0
  foreach cell [get_fanin -to $bank_pins -flat -only_cells] {
    if { [string match hold* [get_name $cell]] } {
      incr fanin_buffers
    }
  }

  set counts "SRAM inputs: $bank_inputs, hold buffers in front of them: [dict size $hold_buffers],\
    in their fan-in: $fanin_buffers"
  set stream [open $::env(REPORTS_DIR)/6_sram_hold.txt w]
  puts $stream $counts
  close $stream
  utl::info FLW 975 "$counts."
}
