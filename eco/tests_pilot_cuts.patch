--- a/tests/regs_file/regs_file_tb.sv
+++ b/tests/regs_file/regs_file_tb.sv
@@ -3,7 +3,7 @@
 module regs_file_tb;
 
   localparam int COUNT_LIMIT = 255;
-  localparam logic [31:0] ID_VALUE = 32'h0AFC0003;
+  localparam logic [31:0] ID_VALUE = 32'h0AFC0004;
   localparam logic [31:0] CONTROL_RESET = 32'h0;
   localparam string FIELD_NAME [4] = '{"early-mark", "excess-word", "gap", "drop"};
 
--- a/tests/mutants/pilot_drift.sv
+++ b/tests/mutants/pilot_drift.sv
@@ -28,7 +28,7 @@
   logic [23:0]        pilot_drift_real;
   logic [23:0]        pilot_drift_imag;
 
-  always_ff @(posedge clk) if ((gold.term_valid & !gold.term_wrap) | scan_en) begin
+  always_ff @(posedge clk) if ((gold.term_valid & (!gold.term_wrap | gold.term_first)) | scan_en) begin
     if (!rst_n || gold.term_first) begin
       drift_real <= 24'sd0;
       drift_imag <= 24'sd0;
