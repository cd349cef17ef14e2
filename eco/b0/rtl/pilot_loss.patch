diff --git a/rtl/ce_tracker_registers.sv b/rtl/ce_tracker_registers.sv
--- a/rtl/ce_tracker_registers.sv
+++ b/rtl/ce_tracker_registers.sv
@@ -30,7 +30,7 @@ module ce_tracker_registers (
   localparam logic [7:0] ADDRESS_WEIGHT_SUM = 8'h04;
   localparam logic [7:0] ADDRESS_PHASE = 8'h05;
   localparam logic [7:0] ADDRESS_SLOPE = 8'h06;
-  localparam logic [7:0] ADDRESS_FREE = 8'h07;
+  localparam logic [7:0] ADDRESS_LOSS_THRESHOLD = 8'h07;
 
   // PORT REGISTERS
   logic        access_valid;
@@ -124,12 +124,44 @@ module ce_tracker_registers (
     end
   end
 
+  // PILOT-LOSS FLAG
+  // The 13 flops hold through a multiplexer on the free-running clock,
+  // because the ECO adds no clock gate to the frozen tree.
+  logic        threshold_write;
+  logic        loss_set;
+  logic        loss_clear;
+  logic [11:0] loss_threshold;
+  logic        pilot_loss;
+
+  assign threshold_write = write_strobe & (access_address == ADDRESS_LOSS_THRESHOLD);
+  assign loss_set = symbol_done & (sum_weight[21:18] == 4'd0) & (sum_weight[17:6] < loss_threshold);
+  assign loss_clear = write_strobe & (access_address == ADDRESS_STATUS) & access_data[0];
+
+  always_ff @(posedge clk_bb) begin
+    if (!rst_n) begin
+      loss_threshold <= 12'd0;
+    end else if (threshold_write) begin
+      loss_threshold <= access_data[11:0];
+    end
+  end
+
+  // A set in the cycle of a clearing write wins, as for the other sticky flags.
+  always_ff @(posedge clk_bb) begin
+    if (!rst_n) begin
+      pilot_loss <= 1'b0;
+    end else if (loss_set) begin
+      pilot_loss <= 1'b1;
+    end else if (loss_clear) begin
+      pilot_loss <= 1'b0;
+    end
+  end
+
   // READ PATH
-  // CONTROL, STATUS and the free address read zero in this revision.
+  // CONTROL reads zero in this revision.
   logic [31:0] status;
   logic [31:0] read_value;
 
-  assign status = 32'd0;
+  assign status = {31'd0, pilot_loss};
 
   always_comb begin
     case (access_address)
@@ -140,7 +172,7 @@ module ce_tracker_registers (
       ADDRESS_WEIGHT_SUM: read_value = {10'd0, weight_sum};
       ADDRESS_PHASE: read_value = {8'd0, phase};
       ADDRESS_SLOPE: read_value = {8'd0, slope};
-      ADDRESS_FREE: read_value = 32'd0;
+      ADDRESS_LOSS_THRESHOLD: read_value = {20'd0, loss_threshold};
       default: read_value = 32'd0;
     endcase
   end
