--- a/tb/wismar_ce_tb.sv
+++ b/tb/wismar_ce_tb.sv
@@ -390,7 +390,8 @@
       end
       4'd6: begin
         case (offset)
-          8'h00, 8'h03, 8'h07: ;
+          8'h00, 8'h03: ;
+          8'h07: entry.mask = 32'hFFF;
           8'h01: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h6000};
           8'h02: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h1000};
           8'h04, 8'h05, 8'h06: entry.checked = 1'b0;
