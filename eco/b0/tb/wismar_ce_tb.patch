--- a/tb/wismar_ce_tb.sv
+++ b/tb/wismar_ce_tb.sv
@@ -408,7 +408,8 @@
       end
       4'd6: begin
         case (offset)
-          8'h00, 8'h03, 8'h07: ;
+          8'h00, 8'h03: ;
+          8'h07: entry.mask = 32'hFFF;
           8'h01: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h6000};
           8'h02: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h1000};
           8'h04, 8'h05, 8'h06: entry.checked = 1'b0;
@@ -1043,15 +1044,16 @@
     void'($value$plusargs("cases=%s", case_folder));
     case (test_name)
       "stall_pass0", "packet_spacing", "no_packet_end": case_name = "ltf_two";
+      "b0_stall_pass0": case_name = "b0_ltf_two";
       default: case_name = test_name;
     endcase
     load_case();
     take_case_as_is();
     if ($value$plusargs("then=%s", next_case)) append_case(next_case);
     find_first_packet();
-    if (case_name == "ltf_two") tighten_ltf_to_data();
+    if (case_name == "ltf_two" || case_name == "b0_ltf_two") tighten_ltf_to_data();
     case (test_name)
-      "stall_pass0": begin
+      "stall_pass0", "b0_stall_pass0": begin
         // Both stalls start within 100 cycles of pass 0's first row, which was
         // seen to leave several beats in each lane's output buffer ring.
         hold_ready_through_pilots(1, 40);
@@ -1059,20 +1061,20 @@
         add_quiet_cycles(2400);
         drop_replies();
       end
-      "flat_shift": begin
+      "flat_shift", "b0_flat_shift": begin
         for (int target = 2; target <= 5; target++) check_reply_field({4'(target), 8'h01}, 4, 2, 32'd3);
         read_reset_values();
         check_registers();
       end
-      "overrun": begin
+      "overrun", "b0_overrun": begin
         for (int target = 2; target <= 5; target++) check_reply_field({4'(target), 8'h01}, 0, 1, 32'd1);
         check_last_reply_field(12'h401, 0, 1, 32'd0);
         check_last_reply_field(12'h201, 0, 1, 32'd1);
       end
       "packet_spacing": repeat_packet(1'b1);
       "no_packet_end": repeat_packet(1'b0);
-      "reset": tones_while_in_reset();
-      "ltf_two": begin
+      "reset", "b0_reset_traffic": tones_while_in_reset();
+      "ltf_two", "b0_ltf_two": begin
         ends_before_enable();
         read_inside_symbols();
         ready_drops(200, 24);
