--- a/rtl/afc_pilot.sv
+++ b/rtl/afc_pilot.sv
@@ -36,6 +36,7 @@
   localparam logic [9:0] LAST_PILOT = 10'd1016;
   localparam logic [6:0] SPLIT_ROW = 7'd64;        // pilot 64 is not adjacent to pilot 63
   localparam int         END_DELAY = 8;            // stage 1 to the output registers
+  localparam int         SUM_DELAY = 5;            // stage 1 to the first ending stage past the last CPE term
 
   function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
     if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
@@ -233,6 +234,12 @@
   end
 
   // END OF SYMBOL
+  // A symbol's last pilot enters the CPE sum four cycles after the port, and the output registers
+  // load the sum at END_DELAY. A pilot taken in one to three cycles after that last pilot, a bin 0
+  // that starts a symbol, reaches the sum in between, so the ended symbol's result goes out
+  // unmeasured. Its store stays valid.
+  logic correlation_valid;       // a pilot in the correlation stage, from the stage below
+
   logic       ending_valid [END_DELAY];
   logic [1:0] ending_carrier [END_DELAY];
   logic [1:0] ending_sequence [END_DELAY];
@@ -255,7 +262,7 @@
         ending_valid[i] <= ending_valid[i-1];
         ending_carrier[i] <= ending_carrier[i-1];
         ending_sequence[i] <= ending_sequence[i-1];
-        ending_measured[i] <= ending_measured[i-1];
+        ending_measured[i] <= ending_measured[i-1] & !(i >= SUM_DELAY && correlation_valid);
       end
     end
   end
@@ -440,7 +447,6 @@
   end
 
   // CORRELATION STAGE
-  logic        correlation_valid;
   logic [1:0]  correlation_carrier;
   logic [6:0]  correlation_row;
   logic [31:0] correlation_pilot;
@@ -552,6 +558,13 @@
   // HELD WRITE-BACK
   // Pilots read in consecutive cycles, as when a bin 0 follows a symbol's last pilot at once,
   // can block a write-back until the next pilot reaches the smoothed stage.
+  // A held write-back can still be lost, but no measured symbol reads the lost row. A write-back is
+  // blocked only by a read of its own carrier, a symbol that can still complete sees only its own
+  // pilots, at least four cycles apart, and a loss needs a denser run of that carrier's reads,
+  // which are bin 0s. One of them releases a cut symbol of the carrier, which leaves its store no
+  // longer valid before the row is lost, and a whole symbol is written again before the store is
+  // read for a measurement (design review, section Pilot store read register and held
+  // write-back (release 3.0), R2).
   logic held_load;
   logic held_clock;
 
@@ -605,7 +618,9 @@
 
   // NEIGHBOUR PILOTS
   // The pair of pilot 0 with pilot 127 uses the drift multiplier in the cycle after
-  // pilot 127, with pilot 127 then held as the previous pilot.
+  // pilot 127, with pilot 127 then held as the previous pilot. A bin 0 that follows the last
+  // pilot at once brings the next symbol's pilot 0 in that cycle: its own product is not needed,
+  // but its first flag still clears the drift sum once the wrap term has been taken.
   logic signed [15:0] first_real;
   logic signed [15:0] first_imag;
   logic signed [15:0] neighbour_real;
@@ -690,7 +705,7 @@
   end
 
   always_ff @(posedge drift_clock) begin
-    drift_first <= smoothed_first & !wrap_valid;
+    drift_first <= smoothed_first;
     drift_skip <= smoothed_row == SPLIT_ROW;
     drift_wrap <= wrap_valid;
   end
@@ -730,7 +745,7 @@
 
   afc_clock_gate u_drift_sum_gate (
     .clock       (clk),
-    .enable      ((term_valid & !term_wrap) | !rst_n),
+    .enable      ((term_valid & (!term_wrap | term_first)) | !rst_n),
     .test_enable (scan_en),
     .gated_clock (drift_sum_clock)
   );
--- a/rtl/afc_revision.sv
+++ b/rtl/afc_revision.sv
@@ -1,6 +1,6 @@
 // Revision field of the ID register, each bit taken from one of a pair of tie cells.
 module afc_revision #(
-  parameter logic [7:0] REVISION = 8'h03
+  parameter logic [7:0] REVISION = 8'h04
 ) (
   output logic [7:0] revision
 );
