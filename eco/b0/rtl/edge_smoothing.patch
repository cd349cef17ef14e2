diff --git a/rtl/ce_segment.sv b/rtl/ce_segment.sv
--- a/rtl/ce_segment.sv
+++ b/rtl/ce_segment.sv
@@ -83,6 +83,7 @@ module ce_segment
 
   // CONFIGURATION
   logic          ltf_four;
+  logic          symmetric_window;
   logic [31:0]   psi_rotation_1;
   logic [31:0]   psi_rotation_2;
   logic [31:0]   psi_rotation_3;
@@ -116,6 +117,7 @@ module ce_segment
     .length_code       (length_code),
     .status_word       (status_word),
     .ltf_four          (ltf_four),
+    .symmetric_window  (symmetric_window),
     .psi_rotation_1    (psi_rotation_1),
     .psi_rotation_2    (psi_rotation_2),
     .psi_rotation_3    (psi_rotation_3),
@@ -367,6 +369,7 @@ module ce_segment
     .psi_rotation_1     (psi_rotation_1),
     .psi_rotation_2     (psi_rotation_2),
     .psi_rotation_3     (psi_rotation_3),
+    .symmetric_window   (symmetric_window),
     .final_valid        (final_valid),
     .final_last_tone    (final_last_tone),
     .final_tone         (final_tone),
diff --git a/rtl/ce_segment_registers.sv b/rtl/ce_segment_registers.sv
--- a/rtl/ce_segment_registers.sv
+++ b/rtl/ce_segment_registers.sv
@@ -21,6 +21,7 @@ module ce_segment_registers
 
   // CONFIGURATION
   output logic          ltf_four,
+  output logic          symmetric_window,
   output logic [31:0]   psi_rotation_1,
   output logic [31:0]   psi_rotation_2,
   output logic [31:0]   psi_rotation_3,
@@ -92,12 +93,12 @@ module ce_segment_registers
   logic [31:0] pattern_register;
   logic [31:0] offset_register;
 
-  ce_config_register #(.WIDTH(1), .RESET_VALUE(RESET_CONTROL)) u_control (
+  ce_config_register #(.WIDTH(2), .RESET_VALUE(RESET_CONTROL)) u_control (
     .clk_bb  (clk_bb),
     .rst_n   (rst_n),
     .scan_en (scan_en),
     .write   (write_strobe & hit(access_address, ADDRESS_CONTROL)),
-    .data    (access_data[0:0]),
+    .data    (access_data[1:0]),
     .value   (control_register)
   );
 
@@ -315,6 +316,7 @@ module ce_segment_registers
 
   // CONFIGURATION OUTPUTS
   assign ltf_four = control_register[0];
+  assign symmetric_window = control_register[1];
   assign psi_rotation_1 = psi_1_register;
   assign psi_rotation_2 = psi_2_register;
   assign psi_rotation_3 = psi_3_register;
diff --git a/rtl/ce_smoothing_sweep.sv b/rtl/ce_smoothing_sweep.sv
--- a/rtl/ce_smoothing_sweep.sv
+++ b/rtl/ce_smoothing_sweep.sv
@@ -16,6 +16,7 @@ module ce_smoothing_sweep
   input  logic [31:0]        psi_rotation_1,
   input  logic [31:0]        psi_rotation_2,
   input  logic [31:0]        psi_rotation_3,
+  input  logic               symmetric_window,
 
   // FINAL WORDS OF THE LAST LTF SYMBOL AND LENGTH
   input  logic               final_valid,
@@ -277,6 +278,7 @@ module ce_smoothing_sweep
     .rst_n          (rst_n),
     .scan_en        (scan_en),
     .half_width     (length_code),
+    .symmetric_window (symmetric_window),
     .psi_rotation_1 (psi_rotation_1),
     .psi_rotation_2 (psi_rotation_2),
     .psi_rotation_3 (psi_rotation_3),
diff --git a/rtl/ce_smoothing_window.sv b/rtl/ce_smoothing_window.sv
--- a/rtl/ce_smoothing_window.sv
+++ b/rtl/ce_smoothing_window.sv
@@ -6,6 +6,7 @@ module ce_smoothing_window
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic [1:0]         half_width,
+  input  logic               symmetric_window,
   input  logic [31:0]        psi_rotation_1,
   input  logic [31:0]        psi_rotation_2,
   input  logic [31:0]        psi_rotation_3,
@@ -55,8 +56,9 @@ module ce_smoothing_window
   );
 
   // TAP MASKS
-  // A side reaches as far as its tones stay non-null. The base window is
-  // symmetric, so each side is limited by the shorter one as well.
+  // A side reaches as far as its tones stay non-null. Edge smoothing keeps
+  // each side to its own room, and the symmetric window limits both sides to
+  // the shorter one.
   logic [3:1] left_room;
   logic [3:1] right_room;
   logic [3:1] within_half;
@@ -73,8 +75,8 @@ module ce_smoothing_window
   assign within_half[1] = half_width >= 2'd1;
   assign within_half[2] = half_width >= 2'd2;
   assign within_half[3] = half_width == 2'd3;
-  assign left_mask = within_half & left_room & right_room;
-  assign right_mask = within_half & left_room & right_room;
+  assign left_mask = within_half & left_room & (right_room | {3{!symmetric_window}});
+  assign right_mask = within_half & right_room & (left_room | {3{!symmetric_window}});
   assign taps_used = 3'd1 + 3'(left_mask[1]) + 3'(left_mask[2]) + 3'(left_mask[3])
                    + 3'(right_mask[1]) + 3'(right_mask[2]) + 3'(right_mask[3]);
 
