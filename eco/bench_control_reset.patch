--- a/tb/quesnel_afc_tb.sv
+++ b/tb/quesnel_afc_tb.sv
@@ -42,8 +42,8 @@
   localparam int PILOT_OFFSET     = 'h08;
   localparam int SYMBOLS_OFFSET   = 'h0C;
   localparam int ERRORS_OFFSET    = 'h10;
-  localparam logic [31:0] ID_VALUE      = 32'h0AFC0002;
-  localparam logic [31:0] CONTROL_RESET = 32'h7;
+  localparam logic [31:0] ID_VALUE      = 32'h0AFC0003;
+  localparam logic [31:0] CONTROL_RESET = 32'h0;
   localparam logic [31:0] GAINS_RESET   = 32'h03102040;
 
   // DESIGN PORTS
@@ -104,7 +104,6 @@
   bit          check_corrections = 0;
   bit          check_prefix_model = 0;
   bit          drops_allowed = 0;
-  logic [31:0] control_value;
   logic [31:0] gains_value;
 
   // ERROR REPORTING
@@ -1034,6 +1033,62 @@
     end
   endtask
 
+  // CONTROL AS THE LOOPS TOOK IT
+  // A write lands in the core between its request and its acknowledge, so an estimate taken within
+  // TIMING_SLACK cycles of that span has no known enable, and its checks are skipped.
+  localparam int CONTROL_DEPTH = 16;
+  longint     control_request [CONTROL_DEPTH];
+  longint     control_ack [CONTROL_DEPTH];
+  logic [2:0] control_written [CONTROL_DEPTH];
+  int         control_writes = 0;            // since the last core reset
+  int         control_unknown = 0;
+
+  task automatic write_control(logic [31:0] value);
+    longint request;
+    request = core_cycle;
+    register_write(ADDRESS_CONTROL, value);
+    if (control_writes == CONTROL_DEPTH) begin
+      fail("bench: too many CONTROL writes since the last core reset");
+      return;
+    end
+    control_request[control_writes] = request;
+    control_ack[control_writes] = core_cycle;
+    control_written[control_writes] = value[2:0];
+    control_writes++;
+  endtask
+
+  // The write runs beside the first words, so that the stream starts as it did with the loops on at
+  // reset, and it lands long before the first estimate.
+  task automatic enable_loops();
+    fork
+      write_control(32'h7);
+    join_none
+  endtask
+
+  // loop enables from cycle first to cycle last, with bit 3 set if a write may have landed between
+  function automatic logic [3:0] control_over(longint first, longint last);
+    logic [2:0] enables;
+    enables = CONTROL_RESET[2:0];
+    for (int i = 0; i < control_writes; i++) begin
+      if (last < control_request[i] - TIMING_SLACK) begin
+        break;
+      end
+      if (first <= control_ack[i] + TIMING_SLACK) begin
+        return {1'b1, enables};
+      end
+      enables = control_written[i];
+    end
+    return {1'b0, enables};
+  endfunction
+
+  function automatic logic [3:0] prefix_control(int c, int k);
+    return control_over(record_end[c][k] + 3 * OFFSETS + 14, record_end[c][k] + 3 * OFFSETS + 14);
+  endfunction
+
+  function automatic logic [3:0] pilot_control(int c, int k);
+    return control_over(record_returned[c][k], record_returned[c][k] + PILOT_TO_DRIFT);
+  endfunction
+
   // LOOP CORRECTION REFERENCE
   function automatic longint signed16(logic [15:0] value);
     return longint'($signed(value));
@@ -1050,15 +1105,15 @@
     return record_prefix[c][k][16] && magnitude(signed16(record_prefix[c][k][15:0])) < 26214;
   endfunction
 
-  function automatic longint expected_correction(int c, int k);
+  function automatic longint expected_correction(int c, int k, bit prefix_enable, bit pilot_enable);
     longint prefix_term;
     longint pilot_term;
     prefix_term = 0;
     pilot_term = 0;
-    if (control_value[0] && record_prefix[c][k][16]) begin
+    if (prefix_enable && record_prefix[c][k][16]) begin
       prefix_term = longint'(gains_value[7:0]) * (signed16(record_prefix[c][k][15:0]) * 64);
     end
-    if (control_value[1] && record_measured[c][k] && prefix_in_range(c, k) && prefix_in_range(c, k - 1)) begin
+    if (pilot_enable && record_measured[c][k] && prefix_in_range(c, k) && prefix_in_range(c, k - 1)) begin
       pilot_term = longint'(gains_value[15:8]) * (signed16(record_pilot[c][k][15:0]) * 57);
     end
     return (prefix_term + pilot_term) >>> 8;
@@ -1074,11 +1129,19 @@
   // burst k+2 must use exactly the corrections of burst k on top of those that burst k+1 used
   function automatic void check_correction(int c, int k);
     logic [31:0] expected;
-    if (!record_prefix_valid[c][k] || (!record_pilot_valid[c][k] && record_measured[c][k] && control_value[1])) begin
+    logic [3:0]  prefix_enables;
+    logic [3:0]  pilot_enables;
+    prefix_enables = prefix_control(c, k);
+    pilot_enables = pilot_control(c, k);
+    if (!record_prefix_valid[c][k] || (!record_pilot_valid[c][k] && record_measured[c][k] && pilot_enables[1])) begin
       fail($sformatf("bench: estimates of carrier %0d burst %0d were not read in time", c, k));
       return;
     end
-    expected = record_increment[c][k + 1] - 32'(expected_correction(c, k));
+    if (prefix_enables[3] || (record_measured[c][k] && pilot_enables[3])) begin
+      control_unknown++;
+      return;
+    end
+    expected = record_increment[c][k + 1] - 32'(expected_correction(c, k, prefix_enables[0], pilot_enables[1]));
     corrections_checked++;
     if (verbose) begin
       $display("carrier %0d burst %0d: INCREMENT %0d, prefix %h, pilot cpe %0d drift %0d (reference %0d %0d), fill %0d measured %0d stale %0d",
@@ -1220,11 +1283,16 @@
     logic [23:0] seen;
     longint      from;
     int          settled;
+    logic [3:0]  enables;
     from = record_last_pilot[c][k];
+    enables = control_over(from, from + PILOT_TO_DRIFT);
+    if (record_measured[c][k] && enables[3]) begin
+      return;
+    end
     rate_before = rate_at(from);
     delta = 0;
     settled = rate_settled(c, k);
-    if (control_value[2] && record_measured[c][k] && settled != 0) begin
+    if (enables[2] && record_measured[c][k] && settled != 0) begin
       delta = (longint'(gains_value[23:16]) * (signed16(record_pilot[c][k][31:16]) * 14564)) >>> 10;
     end
     sum = longint'($signed(rate_before)) + delta;
@@ -1746,7 +1814,7 @@
       drops_cleared[c] = 0;
     end
     group_size = 0;
-    control_value = CONTROL_RESET;
+    control_writes = 0;
     gains_value = GAINS_RESET;
     #(length);
     rst_core_n = 1;
@@ -1867,7 +1935,7 @@
     drops_allowed = 0;
     traffic_on = 0;
     model_blind = 1;
-    control_value = CONTROL_RESET;
+    control_writes = 0;
     gains_value = GAINS_RESET;
     symbols_per_carrier = 6;
     adc_valid = '0;
@@ -2015,6 +2083,7 @@
       "reset_entry":   test_reset_entry();
       "reset_crossings": test_reset_crossings();
       "reset_alone":   test_reset_alone();
+      "reset_loops":   test_reset_loops();
 
       // Sign-off takes twelve runs at most, so each reset run goes on with a second one after a
       // reset of all three domains. reset_alone comes first, because it needs the start state.
@@ -2031,9 +2100,12 @@
         test_reset_crossings();
       end
       "reset_idle": begin
+        watchdog_ns = 400000.0;
         test_reset_alone();
         restart_bench();
         test_reset_idle();
+        restart_bench();
+        test_reset_loops();
       end
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2049,6 +2121,7 @@
     end
     plan_all();
     power_on_reset();
+    enable_loops();
     traffic_on = 1;
     wait_traffic_done(4000);
     check_all_sent();
@@ -2082,8 +2155,7 @@
     amplitude[1] = 4.0 * AMPLITUDE;
     plan_all();
     power_on_reset();
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     register_write(carrier_address(0, INCREMENT_OFFSET), 32'hFFEA_3D71);
     register_write(carrier_address(1, INCREMENT_OFFSET), 32'h0025_E354);
     increment_next[0] = 32'hFFEA_3D71;
@@ -2201,6 +2273,7 @@
     end
     plan_all();
     power_on_reset();
+    enable_loops();
     traffic_on = 1;
     if (drift_sign != 0) begin
       wait_word(0, mark_word(0, symbols_per_carrier - SATURATION_SYMBOLS));
@@ -2310,8 +2383,7 @@
       stop_word[c] = mark_word(c, symbols_per_carrier) + 8;
     end
     power_on_reset();
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     traffic_on = 1;
     wait_traffic_done(3000);
     check_all_sent();
@@ -2687,8 +2759,7 @@
     int          b;
 
     // loops off and increments at 0, for the bursts sent meanwhile
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     for (c = 0; c < 4; c++) begin
       register_write(carrier_address(c, INCREMENT_OFFSET), 32'h0);
       increment_next[c] = '0;
@@ -2775,13 +2846,13 @@
     mark_plan[3][mark_word(3, 6) + 3] = 1;
 
     power_on_reset();
+    enable_loops();
     traffic_on = 1;
 
     // loops off, so that every held correction has landed before the overflow
     wait_word(0, mark_word(0, 10));
     check_corrections = 0;
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     $display("errors: framing part done, %0d bursts, %0d corrections checked", bursts_total, corrections_checked);
     wait_word(0, mark_word(0, 13));
     track_loops = 0;
@@ -3020,6 +3091,7 @@
       end
     end
     power_on_reset();
+    enable_loops();
     traffic_on = 1;
 
     // core reset late in a burst, inside the prefix correlator's second window, with bins still to come back
@@ -3043,6 +3115,10 @@
       expect_register(carrier_address(c, INCREMENT_OFFSET), 32'h0, "INCREMENT while old bins return");
     end
 
+    // the loops stay off until CONTROL is written again
+    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after rst_core_n in mid-traffic");
+    write_control(32'h7);
+
     // adc reset in mid-symbol of every carrier
     wait_word(0, mark_word(0, 6) + 20);
     wait_marks_clear(60);
@@ -3114,8 +3190,7 @@
     end
     plan_all();
     power_on_reset();
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     traffic_on = 1;
 
     // adc reset released at every phase against clk_core and at eight FIFO positions
@@ -3331,6 +3406,7 @@
     #(128.0);
     rst_adc_n = 1;
     wait_core_cycles(50);
+    expect_register(ADDRESS_CONTROL, written[0], "CONTROL after rst_adc_n");
     expect_register(ADDRESS_RATE, written[2], "RATE after rst_adc_n");
     expect_register(carrier_address(3, INCREMENT_OFFSET), written[3], "INCREMENT after rst_adc_n");
 
@@ -3403,7 +3479,7 @@
   endtask
 
   task automatic random_writes(output logic [31:0] written [4]);
-    written[0] = 32'(random_next() % 8);
+    written[0] = 32'(1 + random_next() % 7);    // never the reset value
     written[1] = random_next() & 32'h0FFF_FFFF;
     written[2] = random_next() & 32'h00FF_FFFF;
     written[3] = random_next();
@@ -3482,8 +3558,7 @@
     track_loops = 0;
     plan_all();
     power_on_reset();
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     register_write(carrier_address(3, INCREMENT_OFFSET), 32'h0123_4567);
     increment_next[3] = 32'h0123_4567;
     traffic_on = 1;
@@ -3497,8 +3572,7 @@
     expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_adc_n");
     expect_register(carrier_address(3, INCREMENT_OFFSET), 32'h0123_4567, "INCREMENT after rst_adc_n");
 
-    // rst_core_n ends as carrier 2 puts a mark on adc_ and a read of CONTROL is raised, and the
-    // loops are turned off again long before the first correction after it
+    // rst_core_n ends as carrier 2 puts a mark on adc_ and a read of CONTROL is raised
     word = mark_word(2, 5);
     wait_word(2, word - 40);
     wait_reset_before_word(2, word);
@@ -3506,8 +3580,6 @@
     first_edge_read(ADDRESS_CONTROL, CONTROL_RESET, "read raised as rst_core_n ends");
     wait_core_cycles(1);
     wait (!register_busy);
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
 
     // rst_reg_n after a read of ID, and a read of GAINS raised as it ends
     register_read(ADDRESS_ID, value);
@@ -3537,8 +3609,7 @@
     end
     plan_all();
     power_on_reset();
-    register_write(ADDRESS_CONTROL, 32'h0);
-    control_value = 0;
+    write_control(32'h0);
     traffic_on = 1;
 
     // eight starts half a core cycle apart across one clk_adc cycle, at eight FIFO positions, for each reset
@@ -3656,4 +3727,90 @@
     read_every_register("after all three resets together");
   endtask
 
+  // LOOPS AFTER A CORE RESET
+  localparam int LOOPS_OFF_BURSTS = 18;     // past SETTLED_BURSTS, so that the rate loop could act
+
+  // rst_core_n alone in mid-traffic leaves every loop off. Over the next bursts the prefix estimates
+  // settle and the injected drift turns the pilots, yet neither the increments nor the rate word may
+  // move until CONTROL is written. After the write the corrections must follow the estimates again.
+  task automatic test_reset_loops();
+    longint release_cycle;
+    longint write_cycle;
+    int     changes;
+    bit     settled;
+    bit     moved;
+    symbols_per_carrier = 30;
+    check_corrections = 1;
+    drift = 30.0e-6;
+    for (int c = 0; c < 4; c++) begin
+      first_mark[c] = 4 + 144 * c;
+      frequency_offset[c] = (c - 1.5) * 0.02 / FFT_SIZE;
+    end
+    plan_all();
+    power_on_reset();
+    enable_loops();
+    traffic_on = 1;
+
+    // core reset between marks, with a read of CONTROL in its first cycle
+    wait_word(0, mark_word(0, 3) + 200);
+    register_hold = 1;
+    wait (!register_busy);
+    wait_marks_clear_edges();
+    release_access = 1;
+    core_reset(128.0);
+    release_access = 0;
+    release_cycle = core_cycle;
+
+    // loops off
+    for (int c = 0; c < 4; c++) begin
+      wait (burst_count[c] >= LOOPS_OFF_BURSTS);
+    end
+    settled = 0;
+    for (int c = 0; c < 4; c++) begin
+      for (int k = 0; k < burst_count[c]; k++) begin
+        if (record_increment[c][k] !== 32'h0) begin
+          fail($sformatf("carrier %0d burst %0d after rst_core_n used INCREMENT %h with the loops off", c, k,
+                         record_increment[c][k]));
+          break;
+        end
+      end
+      settled = settled || run_settled(c, burst_count[c] - 3);
+    end
+    for (int i = 0; i < rate_changes; i++) begin
+      if (rate_change_cycle[i] > release_cycle) begin
+        fail($sformatf("rate_word moved to %h with the loops off after rst_core_n", rate_change_value[i]));
+        break;
+      end
+    end
+    if (!settled) begin
+      fail("bench: no carrier settled with the loops off, so the rate loop was never due");
+    end
+    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL with the loops off");
+
+    // loops on again
+    write_cycle = core_cycle;
+    write_control(32'h7);
+    wait_traffic_done(4000);
+    check_all_sent();
+    check_counters(0);
+    changes = 0;
+    for (int i = 0; i < rate_changes; i++) begin
+      changes += (rate_change_cycle[i] > write_cycle);
+    end
+    for (int c = 0; c < 4; c++) begin
+      moved = 0;
+      for (int k = 0; k < burst_count[c] && k < RECORD_DEPTH; k++) begin
+        moved = moved || (record_increment[c][k] !== 32'h0);
+      end
+      if (!moved) begin
+        fail($sformatf("carrier %0d INCREMENT never moved after CONTROL turned the loops on", c));
+      end
+    end
+    if (changes == 0) begin
+      fail("rate_word never moved after CONTROL turned the loops on");
+    end
+    $display("reset_loops: %0d bursts of each carrier with the loops off, then %0d rate_word changes with them on, %0d corrections checked and %0d skipped around CONTROL writes",
+             LOOPS_OFF_BURSTS, changes, corrections_checked, control_unknown);
+  endtask
+
 endmodule
