diff -ruN a/flow/ce_tracker/config.mk b/flow/ce_tracker/config.mk
--- a/flow/ce_tracker/config.mk
+++ b/flow/ce_tracker/config.mk
@@ -24,10 +24,12 @@
   DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
 
 # FLOORPLAN
-# The flow's first outline comes from utilization alone. The footprint script keeps the
-# utilization and takes the height of the segment's placed die, so the tracker spans the row.
-export CORE_UTILIZATION = 58
-export CORE_ASPECT_RATIO = 8
+# The outline is A0's, 22.248 x 259.95 um, so that the top's floorplan, channels and feed points
+# stay A0's. The pilots that the residual stage holds add 5% to the cells, so they fill about 61%
+# of the core, where A0's filled 58%. The footprint script still takes the height of the
+# segment's placed die.
+export DIE_AREA = 0 0 22.248 259.95
+export CORE_AREA = 1.08 1.08 21.168 258.66
 export CORE_MARGIN = 1.08
 export SEGMENT_DEF = $(PROJECT_DIR)/build/pnr/ce_segment/placed.def
 export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl
diff -ruN a/flow/ce_tracker/floorplan.tcl b/flow/ce_tracker/floorplan.tcl
--- a/flow/ce_tracker/floorplan.tcl
+++ b/flow/ce_tracker/floorplan.tcl
@@ -1,7 +1,8 @@
 source $::env(FLOW_DIR)/scripts/pin_rows.tcl
 
 # OUTLINE
-# Same height as the segment's placed die, width from the utilization target.
+# Same height as the segment's placed die, width from DIE_AREA where it is set and from the
+# utilization target otherwise.
 set segment_height ""
 set def [open $::env(SEGMENT_DEF)]
 set units ""
@@ -31,9 +32,14 @@
 set site_width 0.054
 set die_height $segment_height
 set core_height [expr { floor(($die_height - 2 * $margin) / 0.27) * 0.27 }]
-set core_width [expr { $area / ($::env(CORE_UTILIZATION) / 100.0) / $core_height }]
-set core_width [expr { ceil($core_width / $site_width) * $site_width }]
-set die_width [expr { $core_width + 2 * $margin }]
+if { [info exists ::env(DIE_AREA)] } {
+  set die_width [lindex $::env(DIE_AREA) 2]
+  set core_width [expr { round(($die_width - 2 * $margin) / $site_width) * $site_width }]
+} else {
+  set core_width [expr { $area / ($::env(CORE_UTILIZATION) / 100.0) / $core_height }]
+  set core_width [expr { ceil($core_width / $site_width) * $site_width }]
+  set die_width [expr { $core_width + 2 * $margin }]
+}
 initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
   -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
   -site $::env(PLACE_SITE)
