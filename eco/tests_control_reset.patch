--- a/tests/regs_file/regs_file_tb.sv
+++ b/tests/regs_file/regs_file_tb.sv
@@ -3,7 +3,8 @@
 module regs_file_tb;
 
   localparam int COUNT_LIMIT = 255;
-  localparam logic [31:0] ID_VALUE = 32'h0AFC0002;
+  localparam logic [31:0] ID_VALUE = 32'h0AFC0003;
+  localparam logic [31:0] CONTROL_RESET = 32'h0;
   localparam string FIELD_NAME [4] = '{"early-mark", "excess-word", "gap", "drop"};
 
   // DESIGN PORTS
@@ -174,6 +175,12 @@
     if (value !== ID_VALUE) begin
       fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
     end
+    read(12'h004, value);
+    checks++;
+    if (value !== CONTROL_RESET || loop_enable !== CONTROL_RESET[2:0]) begin
+      fail($sformatf("CONTROL reads %h with loop_enable %b after reset, expected %h", value, loop_enable,
+                     CONTROL_RESET));
+    end
     check_all("after reset");
 
     // distinct counts, 1 + f + 4c
