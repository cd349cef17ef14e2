# PARASITICS OF THE BASE LAYOUT
# The ECO stage times the base layout on this extraction. It is made by OpenROAD's extractor
# with the platform's rules and its via resistances, which is how sign-off extracts, so the
# stage's hold slack is sign-off's. The router's own extraction of R15's top gave the worst hold
# end at FF 10.58 ps where sign-off had 4.36 ps, with the same timer.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The base layout, or the layout that EXTRACT_DEF names.
set def $::env(RESULTS_DIR)/6_1_base.def
set spef $::env(RESULTS_DIR)/6_1_base_rcx.spef
if { [info exists ::env(EXTRACT_DEF)] } {
  set def $::env(EXTRACT_DEF)
  set spef $::env(EXTRACT_SPEF)
}
read_def $def

# VIA RESISTANCES
# The technology LEF gives the cut layers no resistance, and the extractor reads it from the
# layers, so each value of the platform's set_layer_rc -via (kilohms) goes onto its layer.
set tech [ord::get_db_tech]
set vias 0
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms] } {
    [$tech findLayer $name] setResistance [expr { $kilohms * 1000.0 }]
    incr vias
  }
}
close $stream
if { $vias == 0 } {
  utl::error FLW 985 "No via resistance in $::env(PLATFORM_DIR)/setRC.tcl."
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
