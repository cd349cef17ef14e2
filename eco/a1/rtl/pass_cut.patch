--- a/rtl/ce_output_pass.sv
+++ b/rtl/ce_output_pass.sv
@@ -80,6 +80,12 @@
   logic        status_inject;
   logic        pass_started;
   logic        status_after_pass0;            // the packet ended before its pass 0 started
+  logic        status_owed;                   // an ended packet's beat waits behind a packet start
+  logic        owed_load;
+  logic        owed_waiting;
+  logic        owed_inject;
+  logic [2:0]  owed_word;                     // {length code, overrun} of that packet
+  logic [5:0]  beat_status;
 
   // FETCH
   logic [10:0] fetch_tone;
@@ -123,6 +129,17 @@
   logic                  load_identity;
   logic                  multiply_valid;
   logic                  result_valid;
+  logic                  load_current;    // the stage holds a part of the running pass
+  logic                  multiply_current;
+  logic                  result_current;
+  logic                  pass_start;
+  logic                  rows_draining;
+  logic                  load_valid_next;
+  logic                  multiply_valid_next;
+  logic                  result_valid_next;
+  logic                  load_current_next;
+  logic                  multiply_current_next;
+  logic                  result_current_next;
   logic                  load_status;
   logic                  short_valid;
   logic                  row_valid;
@@ -240,26 +257,54 @@
   // After a packet end the status beat follows the last row of the packet,
   // once pass 0 and every data symbol started have had their pass started.
   // A packet without data symbols ends before its pass 0 starts, so that
-  // wait is kept apart. A new packet ends the wait, so the beat then follows
-  // the rows of the cut pass. A pass start is counted a cycle late to keep it
+  // wait is kept apart. A pass start is counted a cycle late to keep it
   // off the fetch path, which is harmless because the pass is active by then.
   // The beat also waits for the multiplier stage to drain, or it would meet
   // that row at the result stage.
   assign status_inject = status_pending & ~status_after_pass0 & ~pass_active & ~hold_valid & (passes_owed == 9'd0) & (queue_count == 3'd0) & ~push & ~load_valid & ~multiply_valid & advance;
 
+  // OWED BEAT
+  // A packet start keeps the old packet's beat apart if it has not left yet
+  // (pending, or held in the entry stage), with that packet's length code and
+  // overrun flag, because the new packet can choose its length before a
+  // stopped lane moves again. The flag takes the start's own cut and an
+  // overrun pulse still on its way to STATUS. The owed beat waits for the
+  // rows of a finished pass to leave the load and multiply stages, as the
+  // status beat does, and the unpack waits for the owed beat, so it leaves
+  // ahead of the new packet's rows, and the new packet's own beat cannot fall
+  // due before it. One beat is kept, and a start that
+  // finds it still owed drops the beat of the packet that ended before it.
+  assign owed_load    = packet_start & ~status_owed & (status_pending | (load_status & ~advance));
+  assign owed_waiting = status_owed & ~load_status;
+  assign owed_inject  = owed_waiting & ~load_valid & ~multiply_valid & advance;
+
+  // The word takes a load enable on the free-running clock, not a clock gate of its own, so that a
+  // layout ECO can add its flops to an existing clock leaf.
+  always_ff @(posedge clk_bb) begin
+    if (!rst_n || owed_load) begin
+      owed_word <= {status_word[5:4], status_word[0] | overrun | pass_abort};
+    end
+  end
+
   always_ff @(posedge clk_bb) begin
     if (!rst_n) begin
       status_pending     <= 1'b0;
       status_after_pass0 <= 1'b0;
+      status_owed        <= 1'b0;
       passes_owed        <= 9'd0;
       pass_started       <= 1'b0;
     end else begin
       pass_started <= start_from_hold | start_from_input;
       if (packet_end) begin
         status_pending <= 1'b1;
-      end else if (status_inject) begin
+      end else if (status_inject | packet_start) begin
         status_pending <= 1'b0;
       end
+      if (owed_load) begin
+        status_owed <= 1'b1;
+      end else if (load_status & advance) begin
+        status_owed <= 1'b0;
+      end
       if (packet_start | sweep_start) begin
         status_after_pass0 <= 1'b0;
       end else if (packet_end) begin
@@ -372,7 +417,11 @@
   end
 
   // UNPACK
-  assign unpack_step = head_valid & advance;
+  // Rows of pass 0 leave from the entry stage, so a part of pass 0 waits
+  // until the rows of the previous packet's last pass have left the load and
+  // multiply stages.
+  assign rows_draining = (load_valid & ~load_identity) | multiply_valid;
+  assign unpack_step   = head_valid & advance & ~owed_waiting & ~(pass_identity & rows_draining);
   assign part_last   = part == STEP_WIDTH'(STEPS - 1);
   assign pop         = unpack_step & part_last;
   assign unpack_tone_next = unpack_tone + 10'd1;
@@ -435,7 +484,12 @@
   // and the status beat leave from the entry register, rows of the data
   // passes from the result register. The two never meet, because a data pass
   // fetches its first word after pass 0 has left the entry register, and a
-  // status beat waits until the entry register is empty.
+  // status beat waits until the entry register is empty. A cut removes the
+  // parts of the cut pass from the row stages at once, also while the lane is
+  // stopped, or one of them would join the first row of the next pass. Each
+  // stage marks whether its part was unpacked since the last pass start, so
+  // the rows of a finished pass stay and leave when the lane moves, also
+  // across a packet start. A status beat in the entry register stays.
   always_ff @(posedge clk_bb) begin
     if (!rst_n) begin
       pass_identity <= 1'b0;
@@ -446,17 +500,34 @@
     end
   end
 
+  assign pass_start = packet_start | sweep_start | start_from_hold | start_from_input;
+
+  assign load_valid_next       = advance ? unpack_step : load_valid;
+  assign multiply_valid_next   = advance ? load_valid & ~load_identity : multiply_valid;
+  assign result_valid_next     = advance ? multiply_valid : result_valid;
+  assign load_current_next     = advance | load_current;
+  assign multiply_current_next = advance ? load_current : multiply_current;
+  assign result_current_next   = advance ? multiply_current : result_current;
+
   always_ff @(posedge clk_bb) begin
     if (!rst_n) begin
-      load_valid     <= 1'b0;
-      multiply_valid <= 1'b0;
-      result_valid   <= 1'b0;
-      load_status    <= 1'b0;
-    end else if (advance) begin
-      load_valid     <= unpack_step;
-      multiply_valid <= load_valid & ~load_identity;
-      result_valid   <= multiply_valid;
-      load_status    <= status_inject;
+      load_valid       <= 1'b0;
+      multiply_valid   <= 1'b0;
+      result_valid     <= 1'b0;
+      load_current     <= 1'b0;
+      multiply_current <= 1'b0;
+      result_current   <= 1'b0;
+      load_status      <= 1'b0;
+    end else begin
+      load_valid       <= load_valid_next & ~(pass_abort & load_current_next);
+      multiply_valid   <= multiply_valid_next & ~(pass_abort & multiply_current_next);
+      result_valid     <= result_valid_next & ~(pass_abort & result_current_next);
+      load_current     <= load_current_next & ~pass_start;
+      multiply_current <= multiply_current_next & ~pass_start;
+      result_current   <= result_current_next & ~pass_start;
+      if (advance) begin
+        load_status <= status_inject | owed_inject;
+      end
     end
   end
 
@@ -582,11 +653,13 @@
   // SHORT BEAT OR ROTATED ROW
   // The status word is sampled as the beat leaves the entry stage, at least
   // two cycles after the overrun pulse of a cut, so STATUS already holds it.
+  // An owed beat carries the word of its own packet instead.
+  assign beat_status   = status_owed ? {owed_word[2:1], 3'd0, owed_word[0]} : status_word;
   assign short_valid   = short_row_valid | load_status;
   assign beat_valid    = row_valid | short_valid;
   assign beat_tone     = load_status ? 10'd0 : (short_row ? load_tone : result_tone);
   assign beat_row      = load_status ? 1'b0 : (short_row ? short_entry_row : row_entry_row);
-  assign beat_entry0_i = load_status ? {6'd0, status_word} : (short_row ? short_entry0_i : row_entry0_i);
+  assign beat_entry0_i = load_status ? {6'd0, beat_status} : (short_row ? short_entry0_i : row_entry0_i);
   assign beat_entry0_q = load_status ? 12'd0 : (short_row ? short_entry0_q : row_entry0_q);
   assign beat_entry1_i = load_status ? 12'd0 : (short_row ? short_entry1_i : row_entry1_i);
   assign beat_entry1_q = load_status ? 12'd0 : (short_row ? short_entry1_q : row_entry1_q);
@@ -608,6 +681,7 @@
       assert (!bypass_push | (sweep_tone == fetch_tone[9:0]));
       assert (!bypass_push | pass_active | sweep_start);
       assert (!(short_valid & row_valid));
+      assert (!(status_inject & status_owed));
     end
   end
 
