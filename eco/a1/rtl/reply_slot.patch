--- a/rtl/ce_reply_merge.sv
+++ b/rtl/ce_reply_merge.sv
@@ -19,7 +19,6 @@
   output logic        reply_taken,
 
   // LANE 0 OUTPUT BUFFER
-  input  logic        buffer_stop,
   input  logic        buffer_full,
   output logic        hold_stop,
   output logic        write_valid,
@@ -34,40 +33,40 @@
 
   localparam logic [1:0] KIND_REPLY = 2'd1;
 
-  logic stop_one_ago;
-  logic stop_two_ago;
+  logic       reply_slot;
+  logic       row_in_way;
+  logic [1:0] rows_waited;
+
+  // SLOT
+  // A waiting reply takes the write port in a cycle without a beat from the
+  // segment. At LANES = 1 rows leave every other cycle, so a reply finds a
+  // free cycle within two and the segment is not stopped for it. At LANES = 2
+  // a pass sends a row every cycle, so a reply that has waited behind three
+  // beats stops the segment for one cycle, which frees the port three cycles
+  // later. A row arrives only when the buffer's stop was low two cycles
+  // before, so rows and replies together never overfill the four entries.
+  assign reply_slot  = reply_ready & ~buffer_full;
+  assign reply_taken = reply_slot & ~segment_valid;
+  assign row_in_way  = reply_ready & segment_valid;
+  assign hold_stop   = row_in_way & (rows_waited == 2'd2);
 
   always_ff @(posedge clk_bb) begin
     if (!rst_n) begin
-      stop_one_ago <= 1'b0;
-      stop_two_ago <= 1'b0;
-    end else begin
-      stop_one_ago <= buffer_stop;
-      stop_two_ago <= stop_one_ago;
+      rows_waited <= 2'd0;
+    end else if (!row_in_way) begin
+      rows_waited <= 2'd0;
+    end else if (rows_waited != 2'd3) begin
+      rows_waited <= rows_waited + 2'd1;
     end
   end
 
-  // SLOT
-  // A waiting reply holds segment 0 stopped. A row can arrive only when stop
-  // was low two cycles before, so once stop_two_ago is high the write port is
-  // free and the reply takes it. The select then comes from local flops and
-  // not from the segment's late valid.
-  assign reply_taken = reply_ready & stop_two_ago & ~buffer_full;
-  assign hold_stop   = reply_ready & ~reply_taken;
-
   // WRITE PORT
-  assign write_valid = segment_valid | reply_taken;
+  // The segment's valid arrives late from its partition, so it only selects
+  // the port and joins the write valid through one gate.
+  assign write_valid = segment_valid | reply_slot;
 
   always_comb begin
-    if (reply_taken) begin
-      write_kind     = KIND_REPLY;
-      write_tone     = 10'd0;
-      write_row      = 1'b0;
-      write_entry0_i = reply_word[11:0];
-      write_entry0_q = reply_word[23:12];
-      write_entry1_i = reply_word[35:24];
-      write_entry1_q = reply_word[47:36];
-    end else begin
+    if (segment_valid) begin
       write_kind     = segment_kind;
       write_tone     = segment_tone;
       write_row      = segment_row;
@@ -75,24 +74,14 @@
       write_entry0_q = segment_entry0_q;
       write_entry1_i = segment_entry1_i;
       write_entry1_q = segment_entry1_q;
-    end
-  end
-
-  // RESET SEEN
-  // A random start in simulation can hold rst_n high before the first reset, so the checks
-  // below wait for one. The flag drives nothing else and synthesis removes it.
-  logic reset_seen = 1'b0;
-
-  always_ff @(posedge clk_bb) begin
-    if (!rst_n) begin
-      reset_seen <= 1'b1;
-    end
-  end
-
-  // Segment 0 keeps the stop rule, so a row never meets a reply.
-  always_ff @(posedge clk_bb) begin
-    if (rst_n && reset_seen) begin
-      assert (!(reply_taken & segment_valid));
+    end else begin
+      write_kind     = KIND_REPLY;
+      write_tone     = 10'd0;
+      write_row      = 1'b0;
+      write_entry0_i = reply_word[11:0];
+      write_entry0_q = reply_word[23:12];
+      write_entry1_i = reply_word[35:24];
+      write_entry1_q = reply_word[47:36];
     end
   end
 
--- a/rtl/wismar_ce.sv
+++ b/rtl/wismar_ce.sv
@@ -630,7 +630,6 @@
     .reply_ready      (reply_ready),
     .reply_word       (reply_word),
     .reply_taken      (reply_taken),
-    .buffer_stop      (segment_matrix_stop[0]),
     .buffer_full      (buffer0_full),
     .hold_stop        (buffer0_hold_stop),
     .write_valid      (buffer0_write_valid),
