# B0'S SYNTHESIS, ALIGNED WITH A0'S
# The same run as tools/synth.tcl, which this script sources unchanged, with two additions:
# - every run writes how it built each operator (report_choices) into OUT_DIR/choices.txt;
# - where SYNTH_LIKE names such a file, the operators that the text still has are built as that
#   file says (synthesize -like), and only the changed ones anew.
# B0's synthesis reads A0's file, so that the sums and products that the ECOs leave as they are
# come out with A0's structure, which the routed layout keeps. Built anew, B0's multipliers and
# energy sums were mapped with other cells, and sign-off's equivalence check could not pair 191
# registers of the segment and 2 of the tracker with the layout's. The option changes no value
# that the netlist computes.
# Arguments: as tools/synth.tcl (TOP SDC FILE_LIST OUT_DIR [BLACK_BOXES...]).
rename synthesize synthesize_unaligned
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)]} {
    if {![file readable $::env(SYNTH_LIKE)]} {
      puts stderr "synth_like: no file of choices at $::env(SYNTH_LIKE)"
      exit 1
    }
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_unaligned {*}$args
  set out_dir [lindex $::argv 3]
  report_choices > [file join $out_dir choices.txt]
  if {[file size [file join $out_dir choices.txt]] == 0} {
    puts stderr "synth_like: the file of choices is empty"
    exit 1
  }
}
source [file join [file dirname [info script]] synth.tcl]
