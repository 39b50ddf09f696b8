--- a/rtl/afc_regs_file.sv
+++ b/rtl/afc_regs_file.sv
@@ -131,11 +131,18 @@
   logic [7:0]  drop_count [4];
 
   for (genvar c = 0; c < 4; c++) begin : gen_carrier
-    logic angle_here;
-    logic burst_here;
+    logic       angle_here;
+    logic       burst_here;
+    logic       write_errors;
+    logic [3:0] clear_errors;   // early, excess, gap, drop
 
     assign angle_here = angle_valid && (angle_carrier == c);
     assign burst_here = increment_load && (increment_load_carrier == c);
+    assign write_errors = access_valid && access_write && carrier_block && (block_register == 3'd4) && (block_carrier == c);
+
+    for (genvar field = 0; field < 4; field++) begin : gen_clear
+      assign clear_errors[field] = write_errors && (access_wdata[8*field+:8] != 8'd0);
+    end
 
     always_ff @(posedge gated_clk) begin
       if (!rst_n) begin
@@ -177,16 +184,25 @@
         if (burst_here && !(&burst_count[c])) begin
           burst_count[c] <= burst_count[c] + 16'd1;
         end
-        if (event_early[c] && !(&early_count[c])) begin
+        // a write's clear wins over an event in the same cycle
+        if (clear_errors[0]) begin
+          early_count[c] <= 8'd0;
+        end else if (event_early[c] && !(&early_count[c])) begin
           early_count[c] <= early_count[c] + 8'd1;
         end
-        if (event_excess[c] && !(&excess_count[c])) begin
+        if (clear_errors[1]) begin
+          excess_count[c] <= 8'd0;
+        end else if (event_excess[c] && !(&excess_count[c])) begin
           excess_count[c] <= excess_count[c] + 8'd1;
         end
-        if (event_gap[c] && !(&gap_count[c])) begin
+        if (clear_errors[2]) begin
+          gap_count[c] <= 8'd0;
+        end else if (event_gap[c] && !(&gap_count[c])) begin
           gap_count[c] <= gap_count[c] + 8'd1;
         end
-        if (event_drop[c] && !(&drop_count[c])) begin
+        if (clear_errors[3]) begin
+          drop_count[c] <= 8'd0;
+        end else if (event_drop[c] && !(&drop_count[c])) begin
           drop_count[c] <= drop_count[c] + 8'd1;
         end
       end
