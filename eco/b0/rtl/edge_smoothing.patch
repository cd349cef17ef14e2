--- a/rtl/ce_segment.sv
+++ b/rtl/ce_segment.sv
@@ -83,6 +83,7 @@
 
   // CONFIGURATION
   logic          ltf_four;
+  logic          symmetric_window;
   logic [31:0]   psi_rotation_1;
   logic [31:0]   psi_rotation_2;
   logic [31:0]   psi_rotation_3;
@@ -116,6 +117,7 @@
     .length_code       (length_code),
     .status_word       (status_word),
     .ltf_four          (ltf_four),
+    .symmetric_window  (symmetric_window),
     .psi_rotation_1    (psi_rotation_1),
     .psi_rotation_2    (psi_rotation_2),
     .psi_rotation_3    (psi_rotation_3),
@@ -367,6 +369,7 @@
     .psi_rotation_1     (psi_rotation_1),
     .psi_rotation_2     (psi_rotation_2),
     .psi_rotation_3     (psi_rotation_3),
+    .symmetric_window   (symmetric_window),
     .final_valid        (final_valid),
     .final_last_tone    (final_last_tone),
     .final_tone         (final_tone),
--- a/rtl/ce_segment_registers.sv
+++ b/rtl/ce_segment_registers.sv
@@ -21,6 +21,7 @@
 
   // CONFIGURATION
   output logic          ltf_four,
+  output logic          symmetric_window,
   output logic [31:0]   psi_rotation_1,
   output logic [31:0]   psi_rotation_2,
   output logic [31:0]   psi_rotation_3,
@@ -101,6 +102,18 @@
     .value   (control_register)
   );
 
+  // CONTROL[1] is a flop of its own on the free-running clock, placed beside the window's
+  // masks. Behind the control register's clock gate it arrived too late for the operand paths.
+  logic symmetric_register;
+
+  always_ff @(posedge clk_bb) begin
+    if (!rst_n) begin
+      symmetric_register <= RESET_CONTROL[1];
+    end else if (write_strobe & hit(access_address, ADDRESS_CONTROL)) begin
+      symmetric_register <= access_data[1];
+    end
+  end
+
   ce_config_register #(.WIDTH(32), .RESET_VALUE(RESET_PSI_ROTATION_1)) u_psi_1 (
     .clk_bb  (clk_bb),
     .rst_n   (rst_n),
@@ -275,7 +288,7 @@
   always_comb begin
     read_value = 32'd0;
     unique casez (access_address)
-      8'h00: read_value = control_register;
+      8'h00: read_value = {control_register[31:2], symmetric_register, control_register[0]};
       8'h01: read_value = {26'd0, status_word};
       8'h02: read_value = psi_1_register;
       8'h03: read_value = psi_2_register;
@@ -315,6 +328,7 @@
 
   // CONFIGURATION OUTPUTS
   assign ltf_four = control_register[0];
+  assign symmetric_window = symmetric_register;
   assign psi_rotation_1 = psi_1_register;
   assign psi_rotation_2 = psi_2_register;
   assign psi_rotation_3 = psi_3_register;
--- a/rtl/ce_smoothing_sweep.sv
+++ b/rtl/ce_smoothing_sweep.sv
@@ -16,6 +16,7 @@
   input  logic [31:0]        psi_rotation_1,
   input  logic [31:0]        psi_rotation_2,
   input  logic [31:0]        psi_rotation_3,
+  input  logic               symmetric_window,
 
   // FINAL WORDS OF THE LAST LTF SYMBOL AND LENGTH
   input  logic               final_valid,
@@ -214,6 +215,33 @@
     end
   end
 
+  // SIDE BLOCKS
+  // Whether a null tone lies within two or three tones on either side of the centre is
+  // registered with the null flags, from their next value, so that the window's masks start at a
+  // register. Within one tone it is the neighbour's own flag.
+  logic [6:0] next_null;
+  logic [3:1] left_blocked;
+  logic [3:1] right_blocked;
+  logic [3:2] left_blocked_far;
+  logic [3:2] right_blocked_far;
+
+  assign next_null = {fill_null[1], tap_null[6:1]};
+
+  always_ff @(posedge chain_clk) begin
+    if (!rst_n | packet_start) begin
+      left_blocked_far <= '1;
+      right_blocked_far <= '1;
+    end else begin
+      left_blocked_far[2] <= next_null[2] | next_null[1];
+      left_blocked_far[3] <= next_null[2] | next_null[1] | next_null[0];
+      right_blocked_far[2] <= next_null[4] | next_null[5];
+      right_blocked_far[3] <= next_null[4] | next_null[5] | next_null[6];
+    end
+  end
+
+  assign left_blocked = {left_blocked_far, tap_null[2]};
+  assign right_blocked = {right_blocked_far, tap_null[4]};
+
   // PILOT FILL
   logic [127:0] filled_word;
 
@@ -277,6 +305,7 @@
     .rst_n          (rst_n),
     .scan_en        (scan_en),
     .half_width     (length_code),
+    .symmetric_window (symmetric_window),
     .psi_rotation_1 (psi_rotation_1),
     .psi_rotation_2 (psi_rotation_2),
     .psi_rotation_3 (psi_rotation_3),
@@ -284,6 +313,8 @@
     .window_tone    (centre_tone),
     .tap_word       (tap_word),
     .tap_null       (tap_null),
+    .left_blocked   (left_blocked),
+    .right_blocked  (right_blocked),
     .window_active  (window_active),
     .window_a       (window_a),
     .window_b       (window_b),
--- a/rtl/ce_smoothing_window.sv
+++ b/rtl/ce_smoothing_window.sv
@@ -6,6 +6,7 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic [1:0]         half_width,
+  input  logic               symmetric_window,
   input  logic [31:0]        psi_rotation_1,
   input  logic [31:0]        psi_rotation_2,
   input  logic [31:0]        psi_rotation_3,
@@ -15,6 +16,8 @@
   input  logic [9:0]         window_tone,
   input  logic [127:0]       tap_word [7],
   input  logic [6:0]         tap_null,
+  input  logic [3:1]         left_blocked,
+  input  logic [3:1]         right_blocked,
 
   // SHARED PRODUCTS
   output logic               window_active,
@@ -55,8 +58,9 @@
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
@@ -64,17 +68,13 @@
   logic [3:1] right_mask;
   logic [2:0] taps_used;
 
-  assign left_room[1] = !tap_null[CENTRE - 1];
-  assign left_room[2] = left_room[1] & !tap_null[CENTRE - 2];
-  assign left_room[3] = left_room[2] & !tap_null[CENTRE - 3];
-  assign right_room[1] = !tap_null[CENTRE + 1];
-  assign right_room[2] = right_room[1] & !tap_null[CENTRE + 2];
-  assign right_room[3] = right_room[2] & !tap_null[CENTRE + 3];
+  assign left_room = ~left_blocked;
+  assign right_room = ~right_blocked;
   assign within_half[1] = half_width >= 2'd1;
   assign within_half[2] = half_width >= 2'd2;
   assign within_half[3] = half_width == 2'd3;
-  assign left_mask = within_half & left_room & right_room;
-  assign right_mask = within_half & left_room & right_room;
+  assign left_mask = within_half & left_room & (right_room | {3{!symmetric_window}});
+  assign right_mask = within_half & right_room & (left_room | {3{!symmetric_window}});
   assign taps_used = 3'd1 + 3'(left_mask[1]) + 3'(left_mask[2]) + 3'(left_mask[3])
                    + 3'(right_mask[1]) + 3'(right_mask[2]) + 3'(right_mask[3]);
 
