--- a/rtl/afc_regs_file.sv
+++ b/rtl/afc_regs_file.sv
@@ -87,7 +87,7 @@
   // CONTROL REGISTERS
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
-      loop_enable <= 3'b111;
+      loop_enable <= 3'b000;
       prefix_gain <= 8'd64;
       pilot_gain <= 8'd32;
       rate_gain <= 8'd16;
--- a/rtl/afc_revision.sv
+++ b/rtl/afc_revision.sv
@@ -1,6 +1,6 @@
 // Revision field of the ID register, each bit taken from one of a pair of tie cells.
 module afc_revision #(
-  parameter logic [7:0] REVISION = 8'h02
+  parameter logic [7:0] REVISION = 8'h03
 ) (
   output logic [7:0] revision
 );
