--- a/tb/wismar_ce_tb.sv
+++ b/tb/wismar_ce_tb.sv
@@ -388,7 +388,7 @@
       end
       4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
         case (offset) inside
-          8'h00: entry.mask = 32'h1;
+          8'h00: entry.mask = 32'h3;
           8'h01: entry.checked = 1'b0;
           8'h02: entry = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'hF384_3EC5};
           8'h03: entry = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'hE782_3B21};
@@ -1100,8 +1100,9 @@
     #(period_ns / 2.0);
 
     check_leftovers();
-    if (test_name == "workload") print_figures();
-    if (test_name == "limits") print_latency("full_band_ltf_latency_cycles", FULL_BAND_LATENCY);
+    if (test_name == "workload" || test_name == "b0_workload") print_figures();
+    if (test_name == "limits" || test_name == "b0_limits") print_latency("full_band_ltf_latency_cycles", FULL_BAND_LATENCY);
+    if (test_name == "b0_full_band") print_latency("full_band_ltf_latency_cycles");
     finish_run();
   end
 
