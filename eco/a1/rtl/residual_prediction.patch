--- a/rtl/ce_pilot_fit.sv
+++ b/rtl/ce_pilot_fit.sv
@@ -8,11 +8,13 @@
   // PREDICTION FOR THIS SYMBOL
   input  logic [23:0] phase,              // 2^-24 turn
   input  logic [23:0] slope,              // 2^-27 turn a tone
+  input  logic        prediction_load,    // the loop filter takes a closed symbol
 
   // VECTORING CORDIC
   input  logic        cordic_valid,       // output stage
-  input  logic [8:6]  cordic_clk,
-  input  logic [11:0] early_tone,         // k in stage 5
+  input  logic [7:6]  early_valid,
+  input  logic [11:0] early_tone,         // k in stage 6
+  input  logic        early_last,         // last pilot in stage 7
   input  logic [15:0] weight,
   input  logic [19:0] angle,              // 2^-20 turn
   input  logic [13:0] tag,                // {k, first, last}
@@ -28,12 +30,16 @@
 );
 
   // STAGE CLOCKS AND VALIDS
-  // Stage 9 takes the CORDIC output, the sums end in stage 15.
-  logic [15:9] valid;
-  logic [15:9] stage_clk;
-  logic [15:9] stage_enable;
+  // Stage 9 takes the CORDIC output or the end of the waiting line, the sums end in stage 15.
+  localparam int LINE_LENGTH = 11;
 
-  assign stage_enable = {valid[14:9], cordic_valid};
+  logic [15:9]          valid;
+  logic [15:9]          stage_clk;
+  logic [15:9]          stage_enable;
+  logic                 direct_valid;
+  logic [LINE_LENGTH:1] line_valid;
+
+  assign stage_enable = {valid[14:9], direct_valid | line_valid[LINE_LENGTH]};
 
   for (genvar s = 9; s <= 15; s++) begin : g_gate
     ce_clock_gate u_gate (
@@ -52,43 +58,132 @@
     end
   end
 
-  // PREDICTED PHASE AT THE PILOT
-  logic signed [26:0] slope_product;
-  logic [19:0]        predicted_next;
-  logic [6:0]         unused_predicted_bits;
-  logic [19:0]        predicted;
-
-  ce_tracker_multiplier #(
-    .A_WIDTH (24),
-    .B_WIDTH (12),
-    .P_WIDTH (27)
-  ) u_slope_multiplier (
-    .clk_first  (cordic_clk[6]),
-    .clk_second (cordic_clk[7]),
-    .a          (slope),
-    .b          (early_tone),
-    .product    (slope_product)
+  // WAITING LINE
+  // The first pilots of a symbol can reach CORDIC stage 7 up to 11 cycles before the loop filter
+  // has taken the symbol before. They wait here for the new prediction, and the pilots behind
+  // them follow until the line is empty, so that the first and last pilots keep their order.
+  logic                         prediction_pending;
+  logic                         waiting;              // the pilot in the CORDIC output stage
+  logic                         line_in_valid;
+  logic                         line_busy;
+  logic                         line_clk;
+  logic [LINE_LENGTH:0][37:0]   line_data;            // {first, last, weight, angle}
+  logic [LINE_LENGTH-2:0][11:0] line_tone;
+  logic [37:0]                  line_end;
+  logic [11:0]                  line_exit_tone;
+
+  assign line_busy = |line_valid[LINE_LENGTH-1:1];
+
+  always_ff @(posedge clk_bb) begin
+    if (!rst_n || flush) begin
+      prediction_pending <= 1'b0;
+      waiting <= 1'b0;
+      line_valid <= '0;
+    end else begin
+      prediction_pending <= (early_valid[7] & early_last) | (prediction_pending & !prediction_load);
+      waiting <= early_valid[7] & (prediction_pending | waiting | line_busy);
+      line_valid <= {line_valid[LINE_LENGTH-1:1], line_in_valid};
+    end
+  end
+
+  assign direct_valid = cordic_valid & !waiting;
+  assign line_in_valid = cordic_valid & waiting;
+  assign line_data[0] = {tag[1:0], weight, angle};
+  assign line_tone[0] = tag[13:2];
+
+  // The gate may close while a pilot sits in the last place. That pilot enters the residual stage
+  // in the same cycle, and its valid bit, on the free-running clock, clears at the next edge.
+  ce_clock_gate u_line_gate (
+    .clk_bb      (clk_bb),
+    .enable      (line_in_valid | line_busy | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (line_clk)
+  );
+
+  // Every place holds the complement of the place before, because the flops have an inverted
+  // output only, so the line needs no inverters.
+  for (genvar p = 1; p <= LINE_LENGTH; p++) begin : g_line
+    logic [37:0] data;
+
+    always_ff @(posedge line_clk) begin
+      data <= ~line_data[p - 1];
+    end
+
+    assign line_data[p] = data;
+
+    // Tone, kept as far as the slope product
+    if (p <= LINE_LENGTH - 2) begin : g_tone
+      logic [11:0] tone;
+
+      always_ff @(posedge line_clk) begin
+        tone <= ~line_tone[p - 1];
+      end
+
+      assign line_tone[p] = tone;
+    end
+  end
+
+  assign line_end = (LINE_LENGTH % 2 == 1) ? ~line_data[LINE_LENGTH] : line_data[LINE_LENGTH];
+  assign line_exit_tone = (LINE_LENGTH % 2 == 1) ? ~line_tone[LINE_LENGTH - 2] : line_tone[LINE_LENGTH - 2];
+
+  // SLOPE AT THE PILOT
+  // The pilot one place from the end of the line goes before the pilot in CORDIC stage 7, which
+  // then waits.
+  logic               tone_load;
+  logic               tone_clk;
+  logic               product_load;
+  logic               product_clk;
+  logic [11:0]        product_tone;
+  logic [11:0]        residual_tone;
+  logic signed [26:0] low_product;        // slope * k[5:0]
+  logic signed [20:0] high_product;       // slope * k[11:6], bits 26:6 of slope*k
+
+  assign tone_load = early_valid[6] | line_valid[LINE_LENGTH - 2];
+  assign product_load = early_valid[7] | line_valid[LINE_LENGTH - 1];
+
+  ce_clock_gate u_tone_gate (
+    .clk_bb      (clk_bb),
+    .enable      (tone_load | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (tone_clk)
   );
 
-  assign {predicted_next, unused_predicted_bits} = {phase, 3'd0} + slope_product + 27'd64;
+  ce_clock_gate u_product_gate (
+    .clk_bb      (clk_bb),
+    .enable      (product_load | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (product_clk)
+  );
+
+  always_ff @(posedge tone_clk) begin
+    product_tone <= line_valid[LINE_LENGTH - 2] ? line_exit_tone : early_tone;
+  end
 
-  always_ff @(posedge cordic_clk[8]) begin
-    predicted <= predicted_next;
+  always_ff @(posedge product_clk) begin
+    low_product <= 27'($signed(slope)) * $signed({21'd0, product_tone[5:0]});
+    high_product <= 21'($signed(slope)) * 21'($signed(product_tone[11:6]));
+    residual_tone <= product_tone;
   end
 
   // RESIDUAL AND WEIGHT
+  // One sum takes the angle, the phase and both half products. Its bits 26:11 are the residual,
+  // and 1087 = 1024 + 127 - 64 carries the roundings of the predicted phase and of the residual.
+  logic [37:0]        stage_input;
+  logic [26:0]        residual_sum;
   logic [15:0]        residual_next;
-  logic [3:0]         unused_residual_bits;
+  logic [10:0]        unused_residual_bits;
   logic signed [15:0] residual;
   logic [15:0]        weight_9;
   logic [13:0]        tag_9;
 
-  assign {residual_next, unused_residual_bits} = angle - predicted + 20'd8;
+  assign stage_input = line_valid[LINE_LENGTH] ? line_end : line_data[0];
+  assign residual_sum = {stage_input[19:0], 7'd0} - {phase, 3'd0} - low_product - {high_product, 6'd0} + 27'd1087;
+  assign {residual_next, unused_residual_bits} = residual_sum;
 
   always_ff @(posedge stage_clk[9]) begin
     residual <= residual_next;
-    weight_9 <= weight;
-    tag_9 <= tag;
+    weight_9 <= stage_input[35:20];
+    tag_9 <= {residual_tone, stage_input[37:36]};
   end
 
   // WEIGHTED TONE AND RESIDUAL
--- a/rtl/ce_tracker.sv
+++ b/rtl/ce_tracker.sv
@@ -122,8 +122,9 @@
 
   // VECTORING CORDIC
   logic        cordic_valid;
-  logic [8:6]  cordic_clk;
+  logic [7:6]  cordic_early_valid;
   logic [11:0] cordic_early_tone;
+  logic        cordic_early_last;
   logic [15:0] cordic_weight;
   logic [19:0] cordic_angle;
   logic [13:0] cordic_tag;
@@ -140,8 +141,9 @@
     .in_correlation_q (queue_correlation_q),
     .in_tag           ({queue_tone, queue_first, queue_last}),
     .out_valid        (cordic_valid),
-    .late_clk         (cordic_clk),
+    .early_valid      (cordic_early_valid),
     .early_tone       (cordic_early_tone),
+    .early_last       (cordic_early_last),
     .out_weight       (cordic_weight),
     .out_angle        (cordic_angle),
     .out_tag          (cordic_tag)
@@ -150,6 +152,7 @@
   // RESIDUALS AND SUMS
   logic [23:0] phase;
   logic [23:0] slope;
+  logic        loop_proportional_valid;
   logic        symbol_done;
   logic [4:0]  weight_length;
   logic [21:0] sum_weight;
@@ -165,9 +168,11 @@
     .flush             (packet_start),
     .phase             (phase),
     .slope             (slope),
+    .prediction_load   (loop_proportional_valid),
     .cordic_valid      (cordic_valid),
-    .cordic_clk        (cordic_clk),
+    .early_valid       (cordic_early_valid),
     .early_tone        (cordic_early_tone),
+    .early_last        (cordic_early_last),
     .weight            (cordic_weight),
     .angle             (cordic_angle),
     .tag               (cordic_tag),
@@ -185,7 +190,6 @@
   logic [23:0] phase_error;
   logic [23:0] slope_error;
   logic        loop_integral_valid;
-  logic        loop_proportional_valid;
   logic [40:0] loop_product_phase;
   logic [40:0] loop_product_slope;
   logic [15:0] gain_proportional;
--- a/rtl/ce_vectoring_cordic.sv
+++ b/rtl/ce_vectoring_cordic.sv
@@ -13,8 +13,9 @@
   input  logic [TAG_WIDTH-1:0] in_tag,
 
   output logic                 out_valid,
-  output logic [8:6]           late_clk,       // gated clocks of the last stages
-  output logic [11:0]          early_tone,     // tag bits 13:2 of stage 5
+  output logic [7:6]           early_valid,    // correlations in stages 6 and 7
+  output logic [11:0]          early_tone,     // tag bits 13:2 of stage 6
+  output logic                 early_last,     // tag bit 0 of stage 7
   output logic [15:0]          out_weight,     // magnitude times the CORDIC gain, over 512
   output logic [19:0]          out_angle,      // 2^-20 turn
   output logic [TAG_WIDTH-1:0] out_tag
@@ -205,8 +206,9 @@
 
   // OUTPUTS
   assign out_valid = stage_valid[STAGES - 1];
-  assign late_clk = stage_clk[8:6];
-  assign early_tone = stage_tag[5][TAG_WIDTH-1:2];
+  assign early_valid = stage_valid[7:6];
+  assign early_tone = stage_tag[6][TAG_WIDTH-1:2];
+  assign early_last = stage_tag[7][0];
   assign out_weight = weight;
   assign out_angle = angle;
   assign out_tag = last_tag;
