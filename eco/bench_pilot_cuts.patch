diff --git a/tb/quesnel_afc_tb.sv b/tb/quesnel_afc_tb.sv
index 2f98289..4d46677 100644
--- a/tb/quesnel_afc_tb.sv
+++ b/tb/quesnel_afc_tb.sv
@@ -42,7 +42,7 @@ module quesnel_afc_tb;
   localparam int PILOT_OFFSET     = 'h08;
   localparam int SYMBOLS_OFFSET   = 'h0C;
   localparam int ERRORS_OFFSET    = 'h10;
-  localparam logic [31:0] ID_VALUE      = 32'h0AFC0003;
+  localparam logic [31:0] ID_VALUE      = 32'h0AFC0004;
   localparam logic [31:0] CONTROL_RESET = 32'h0;
   localparam logic [31:0] GAINS_RESET   = 32'h03102040;
 
@@ -1055,7 +1055,7 @@ module quesnel_afc_tb;
       $display("%0.3f carrier %0d burst %0d: last pilot at cycle %0d, PILOT %h", $realtime, c, k, last_pilot, value);
     end
     if (!record_measured[c][k] && value !== pilot_last_read[c]) begin
-      reason = record_stale[c][k] ? "no pilots stored since rst_core_n" : "fill-only";
+      reason = loss_reason(c, k);
       fail($sformatf("carrier %0d burst %0d gives no pilot measurement (%s), yet PILOT changed from %h to %h", c, k,
                      reason, pilot_last_read[c], value));
     end
@@ -1489,6 +1489,7 @@ module quesnel_afc_tb;
   longint bins_open_cycle = 0;             // bins are taken from this cycle on
   bit     record_measured [4][RECORD_DEPTH];
   bit     record_stale [4][RECORD_DEPTH];
+  int     record_loss [4][RECORD_DEPTH];      // LOSS_ code of a burst's own symbol that gives no measurement
   int     record_cpe_angle [4][RECORD_DEPTH];
   int     record_drift_angle [4][RECORD_DEPTH];
   bit     record_angles_valid [4][RECORD_DEPTH];
@@ -1497,6 +1498,18 @@ module quesnel_afc_tb;
   int     stale_measurements = 0;
   logic [31:0] pilot_last_read [4];
 
+  localparam int LOSS_NONE  = 0;
+  localparam int LOSS_CUT   = 1;
+  localparam int LOSS_EARLY = 2;
+
+  function automatic string loss_reason(int c, int k);
+    case (record_loss[c][k])
+      LOSS_CUT:   return "cut before its last pilot";
+      LOSS_EARLY: return "a bin 0 started a symbol one to three cycles after its last pilot";
+      default:    return record_stale[c][k] ? "no pilots stored since rst_core_n" : "fill-only";
+    endcase
+  endfunction
+
   function automatic int wrap24(longint value);
     longint wrapped = value & 64'hFF_FFFF;
     if (wrapped >= 64'h80_0000) begin
@@ -1536,6 +1549,7 @@ module quesnel_afc_tb;
     end
     record_measured[c][k] = 0;
     record_stale[c][k] = 0;
+    record_loss[c][k] = LOSS_NONE;
     record_angles_valid[c][k] = 0;
     if (cycle < bins_open_cycle + 8) begin
       if (cycle > bins_open_cycle - 8) begin
@@ -1552,6 +1566,7 @@ module quesnel_afc_tb;
 
     // a symbol cut short gives nothing, and the next one only fills the store
     if (return_cut[slot] != 0) begin
+      record_loss[c][k] = LOSS_CUT;
       cut_follows[c] = 1;
       return;
     end
@@ -1699,6 +1714,18 @@ module quesnel_afc_tb;
   int          cut_mark [4];                  // mark word of the burst whose bins are cut short
   int          cut_burst [4];                 // that burst, once sent, else -1
   bit          cut_follows [4];               // the carrier's next symbol is handled as fill-only
+  int          return_gap [RETURN_DEPTH];     // cycles from the last pilot to the next bin 0, or 0 for all bins
+  longint      return_next_cycle = 0;         // the next slot starts no earlier
+  int          planned_cut [4][RECORD_DEPTH];     // return_cut of each burst
+  int          planned_gap [4][RECORD_DEPTH];
+  bit          planned_step [4][RECORD_DEPTH];    // pilots turned as by a timing step
+  int          cut_waiting [4];               // cut burst whose result comes with the carrier's next bin, else -1
+  int          cut_waiting_epoch [4];
+  int          ended_carrier = 0;             // the last symbol that ended at its last pilot
+  int          ended_burst = 0;
+  int          ended_epoch = -1;
+  longint      ended_cycle = 0;
+  int          early_starts [2][4];           // bin 0s one to four cycles after a last pilot, by other or same carrier
   bit          bins_held = 0;                 // the FFT holds back every bin
   bit          return_lost [RETURN_DEPTH];    // pushed into a full burst queue, so its bins are discarded
   int          lost_returns = 0;
@@ -1721,6 +1748,8 @@ module quesnel_afc_tb;
     longint start;
     int     bin_real;
     int     bin_imag;
+    real    angle;
+    real    turned;
     if (return_tail - return_head >= RETURN_DEPTH) begin
       fail("bench: FFT model return queue overflowed");
       return;
@@ -1730,6 +1759,17 @@ module quesnel_afc_tb;
       fft_imag[n] = real'(burst_samples_imag[n + PREFIX_LENGTH]);
     end
     run_fft(0);
+
+    // A third of a sample's timing step turns pilot q by q/384 of a turn. The drift angle then differs
+    // from the symbols around it, while the CPE sum keeps 83% of its magnitude.
+    if (k < RECORD_DEPTH && planned_step[c][k]) begin
+      for (int n = 0; n < FFT_SIZE; n += 8) begin
+        angle = 2.0 * PI * (n / 8) / 384.0;
+        turned = fft_real[n] * $cos(angle) - fft_imag[n] * $sin(angle);
+        fft_imag[n] = fft_real[n] * $sin(angle) + fft_imag[n] * $cos(angle);
+        fft_real[n] = turned;
+      end
+    end
     slot = return_tail % RETURN_DEPTH;
     for (int n = 0; n < FFT_SIZE; n++) begin
       bin_real = saturate(longint'(round_away(fft_real[n])), 16);
@@ -1750,9 +1790,15 @@ module quesnel_afc_tb;
     return_last_end = start + 511;
     return_carrier[slot] = c;
     return_sequence[slot] = k;
-    return_cut[slot] = (k < RECORD_DEPTH && record_mark[c][k] == cut_mark[c]) ? CUT_PAIRS : 0;
-    if (return_cut[slot] != 0) begin
-      cut_burst[c] = k;
+    return_cut[slot] = 0;
+    return_gap[slot] = 0;
+    if (k < RECORD_DEPTH) begin
+      return_cut[slot] = planned_cut[c][k];
+      return_gap[slot] = planned_gap[c][k];
+      if (record_mark[c][k] == cut_mark[c]) begin
+        return_cut[slot] = CUT_PAIRS;
+        cut_burst[c] = k;
+      end
     end
     return_epoch[slot] = core_epoch;
     return_start[slot] = start;
@@ -1782,6 +1828,8 @@ module quesnel_afc_tb;
     int     slot;
     int     c;
     int     k;
+    int     cut;
+    longint cut_result;
     longint last_pilot;
     bin_valid = 0;
     bin_data = {random_next(), random_next()};
@@ -1791,7 +1839,12 @@ module quesnel_afc_tb;
       return;
     end
     slot = return_head % RETURN_DEPTH;
-    if (core_cycle < return_start[slot]) begin
+    if (core_cycle < return_start[slot] || core_cycle < return_next_cycle) begin
+      return;
+    end
+
+    // a symbol that ends at its last pilot waits until the next burst's bins are ready to follow it
+    if (return_gap[slot] != 0 && return_pair == 0 && return_tail - return_head < 2) begin
       return;
     end
     if (bin_gaps && random_next() % 4 == 0) begin
@@ -1805,23 +1858,43 @@ module quesnel_afc_tb;
       return_last_end++;
       return;
     end
+    c = return_carrier[slot];
+    k = return_sequence[slot];
     if (return_pair == 0) begin
+      early_start(slot, core_cycle + 1);
       pilot_model(slot, core_cycle + 1);
+
+      // a cut symbol's result goes out with the next bin of its carrier
+      cut = cut_waiting[c];
+      cut_waiting[c] = -1;
+      if (cut >= 0 && cut_waiting_epoch[c] == core_epoch) begin
+        cut_result = core_cycle + 1;
+        record_returned[c][cut] = cut_result;
+        if (track_loops) begin
+          fork
+            pilot_read(c, cut, core_epoch, cut_result);
+          join_none
+        end
+      end
     end
     bin_valid = 1;
     bin_index = 10'(2 * return_pair);
-    bin_carrier = 2'(return_carrier[slot]);
+    bin_carrier = 2'(c);
     bin_data = {return_bins[slot][2 * return_pair + 1], return_bins[slot][2 * return_pair]};
+    check_return_order(return_head, int'(bin_carrier), int'(bin_index));
     if (return_cut[slot] != 0 && return_pair == return_cut[slot] - 1) begin
-      return_pair = 0;
-      return_head++;
+      cut_waiting[c] = (k < RECORD_DEPTH) ? k : -1;
+      cut_waiting_epoch[c] = return_epoch[slot];
+      next_slot(1);
       return;
     end
     if (return_pair == 508) begin
-      c = return_carrier[slot];
-      k = return_sequence[slot];
       last_pilot = core_cycle + 1;
       last_return_cycle = last_pilot;
+      ended_carrier = c;
+      ended_burst = k;
+      ended_epoch = return_epoch[slot];
+      ended_cycle = last_pilot;
       if (return_epoch[slot] == core_epoch && k < RECORD_DEPTH) begin
         record_returned[c][k] = last_pilot;
       end
@@ -1834,14 +1907,77 @@ module quesnel_afc_tb;
           pilot_read(c, k, core_epoch, last_pilot);
         join_none
       end
+      if (return_gap[slot] != 0) begin
+        next_slot(return_gap[slot]);
+        return;
+      end
     end
     return_pair++;
     if (return_pair == FFT_SIZE / 2) begin
-      return_pair = 0;
-      return_head++;
+      next_slot(1);
     end
   endtask
 
+  function automatic void next_slot(int gap);
+    return_pair = 0;
+    return_head++;
+    return_next_cycle = core_cycle + gap;
+  endfunction
+
+  // ORDER OF RETURNED BINS
+  // Each symbol must start at its bin 0 and go on in steps of two indices, and once another symbol has
+  // started it never goes on. The model keeps streaming its queue through rst_core_n, so the bins in
+  // flight then keep this order. It drops bins only in restart_bench, with all three resets asserted,
+  // where it empties its queue and the symbol in flight just stops, as at a cut, so the rule is the same.
+  int order_symbol = -1;        // return_head of the symbol at bin_, or -1 once it has sent bin 1,022
+  int order_started = -1;       // the last symbol that sent its bin 0
+  int order_carrier = 0;
+  int order_index = 0;
+  int symbols_returned = 0;
+  int symbols_stopped = 0;      // stopped before bin 1,022, by a cut or by restart_bench
+
+  function automatic void check_return_order(int symbol, int c, int index);
+    if (index == 0) begin
+      if (symbol <= order_started) begin
+        fail($sformatf("bench: FFT model sent bin 0 of carrier %0d again, in a symbol already started", c));
+      end
+      if (order_symbol >= 0) begin
+        symbols_stopped++;
+      end
+      symbols_returned++;
+      order_started = symbol;
+    end else if (symbol > order_started) begin
+      fail($sformatf("bench: FFT model started a symbol of carrier %0d at bin %0d, not at bin 0", c, index));
+      order_started = symbol;
+    end else if (symbol != order_symbol) begin
+      fail($sformatf("bench: FFT model sent bin %0d of carrier %0d in a symbol that had ended or been cut", index, c));
+    end else if (c != order_carrier || index != order_index + 2) begin
+      fail($sformatf("bench: FFT model sent bin %0d of carrier %0d after bin %0d of carrier %0d", index, c, order_index,
+                     order_carrier));
+    end
+    order_symbol = (index == FFT_SIZE - 2) ? -1 : symbol;
+    order_carrier = c;
+    order_index = index;
+  endfunction
+
+  // A bin 0 that starts a symbol one to three cycles after another symbol's last pilot reaches the
+  // correlation stage before that symbol's output, so the ended symbol gives no measurement. Its pilots
+  // are all stored, and the reference keeps them.
+  function automatic void early_start(int slot, longint cycle);
+    longint gap;
+    gap = cycle - ended_cycle;
+    if (ended_epoch != core_epoch || gap > 4 || return_epoch[slot] != core_epoch || return_lost[slot]
+        || cycle < bins_open_cycle + 8) begin
+      return;
+    end
+    early_starts[return_carrier[slot] == ended_carrier][gap - 1]++;
+    if (gap <= 3 && ended_burst < RECORD_DEPTH && record_measured[ended_carrier][ended_burst]) begin
+      record_measured[ended_carrier][ended_burst] = 0;
+      record_angles_valid[ended_carrier][ended_burst] = 0;
+      record_loss[ended_carrier][ended_burst] = LOSS_EARLY;
+    end
+  endfunction
+
   // RESETS
   bit     release_access = 0;              // start a register read in the first clk_reg cycle after a reset
 
@@ -1940,8 +2076,12 @@ module quesnel_afc_tb;
         record_pilot_valid[c][k] = 0;
         record_measured[c][k] = 0;
         record_stale[c][k] = 0;
+        record_loss[c][k] = LOSS_NONE;
         record_angles_valid[c][k] = 0;
         record_fill[c][k] = 1;
+        planned_cut[c][k] = 0;
+        planned_gap[c][k] = 0;
+        planned_step[c][k] = 0;
       end
       burst_count[c] = 0;
       increment_pending[c] = 0;
@@ -1971,6 +2111,9 @@ module quesnel_afc_tb;
       cut_mark[c] = -1;
       cut_burst[c] = -1;
       cut_follows[c] = 0;
+      cut_waiting[c] = -1;
+      early_starts[0][c] = 0;
+      early_starts[1][c] = 0;
       framing_reset(c);
     end
     drift = 0.0;
@@ -2121,7 +2264,6 @@ module quesnel_afc_tb;
     start_defaults();
     case (test_name)
       "workload":      test_workload();
-      "backpressure":  test_backpressure();
       "offset_pos":    test_loop(1, 0, 0);
       "offset_neg":    test_loop(-1, 0, 3000);
       "drift_pos":     test_loop(0, 1, 0);
@@ -2129,13 +2271,19 @@ module quesnel_afc_tb;
       "timing":        test_timing();
       "registers":     test_registers();
       "errors":        test_errors();
+      "cuts":          test_cuts();
       "reset_entry":   test_reset_entry();
       "reset_crossings": test_reset_crossings();
       "reset_alone":   test_reset_alone();
       "reset_loops":   test_reset_loops();
 
-      // Sign-off takes twelve runs at most, so each reset run goes on with a second one after a
-      // reset of all three domains. reset_alone comes first, because it needs the start state.
+      // Sign-off takes twelve runs at most, so backpressure and each reset run go on with a second one
+      // after a reset of all three domains. reset_alone comes first, because it needs the start state.
+      "backpressure": begin
+        test_backpressure();
+        restart_bench();
+        test_cuts();
+      end
       "reset_traffic": begin
         watchdog_ns = 400000.0;
         test_reset_traffic();
@@ -4051,4 +4199,119 @@ module quesnel_afc_tb;
              LOOPS_OFF_BURSTS, changes, corrections_checked, control_unknown);
   endtask
 
+  // CUT SYMBOLS
+  localparam int CUT_BURSTS = 10;       // bursts of each carrier while all four run
+  localparam int SAME_FIRST = 11;       // carrier 0's first burst followed at once by its own next one
+  localparam int HOLD_WORDS = BUFFER_WORDS - SYMBOL_WORDS + CREDITS - 64;   // 64 words short of a full buffer
+
+  // With all four carriers on, another carrier's bin 0 follows a symbol's last pilot one to four
+  // cycles later, and two symbols are cut by another carrier's bins, after which each carrier goes
+  // on from bin 0 of its next symbol. Then carrier 0 runs alone, and each burst waits at the port
+  // until the next one is nearly stored, so that its own next bin 0 can follow the last pilot one to
+  // four cycles later.
+  task automatic test_cuts();
+    int k;
+    symbols_per_carrier = CUT_BURSTS;
+    check_corrections = 1;
+
+    // the first marks come a symbol late, so that the first bins fall after the discard window
+    for (int c = 0; c < 4; c++) begin
+      first_mark[c] = 4 + SYMBOL_WORDS + 144 * c;
+      frequency_offset[c] = (c - 1.5) * 0.01 / FFT_SIZE;
+    end
+    plan_all();
+    plan_marks(0, SAME_FIRST + 10);
+
+    // Another carrier's bin 0 after a last pilot. A drift sum that the next symbol fails to clear
+    // shows only where the two drift angles differ, so a symbol followed one cycle later has its
+    // timing stepped.
+    planned_gap[0][1] = 1;
+    planned_step[0][1] = 1;
+    planned_gap[2][1] = 2;
+    planned_gap[1][3] = 3;
+    planned_gap[3][3] = 4;
+
+    // Cuts by the next carrier's bins, after pilot 24 and after pilot 0. Carrier 0's next bin 0 comes
+    // one cycle after carrier 3's last pilot: it releases the cut symbol, starts a fill-only one and
+    // leaves carrier 3's result unmeasured.
+    planned_cut[0][5] = 97;
+    planned_cut[2][5] = 1;
+    planned_gap[3][5] = 1;
+
+    // the carrier's own bin 0 after a last pilot
+    for (int i = 0; i < 4; i++) begin
+      planned_gap[0][SAME_FIRST + 2 * i] = i + 1;
+    end
+    planned_step[0][SAME_FIRST] = 1;
+
+    power_on_reset();
+
+    // smoothing shift 1, so that a smoothed symbol's drift angle still shows its own step
+    gains_value = {GAINS_RESET[31:28], 4'd1, GAINS_RESET[23:0]};
+    register_write(ADDRESS_GAINS, gains_value);
+    enable_loops();
+    traffic_on = 1;
+    for (int i = 0; i < 4; i++) begin
+      k = SAME_FIRST + 2 * i;
+      wait (burst_count[0] >= k);
+      ready_hold = 1;
+      wait_word(0, mark_word(0, k + 1) + HOLD_WORDS);
+      ready_hold = 0;
+    end
+    wait_traffic_done(4000);
+    check_all_sent();
+    check_counters(1);
+    $display("cuts: bin 0 one to four cycles after a last pilot, another carrier %0d %0d %0d %0d times, the same carrier %0d %0d %0d %0d times",
+             early_starts[0][0], early_starts[0][1], early_starts[0][2], early_starts[0][3], early_starts[1][0],
+             early_starts[1][1], early_starts[1][2], early_starts[1][3]);
+    for (int same = 0; same < 2; same++) begin
+      for (int gap = 0; gap < 4; gap++) begin
+        if (early_starts[same][gap] == 0) begin
+          fail($sformatf("bench: no bin 0 of %s carrier came %0d cycles after a last pilot", same ? "the same" : "another",
+                         gap + 1));
+        end
+      end
+    end
+
+    // Each case as the reference took it: the symbol that ends or is cut, the next symbol's bins and
+    // the carrier's symbols after them. Every one of these was read in PILOT.
+    expect_result(0, 1, 0, LOSS_EARLY);
+    expect_result(1, 1, 1, LOSS_NONE);
+    expect_result(0, 2, 1, LOSS_NONE);
+    expect_result(2, 1, 0, LOSS_EARLY);
+    expect_result(3, 1, 1, LOSS_NONE);
+    expect_result(2, 2, 1, LOSS_NONE);
+    expect_result(1, 3, 0, LOSS_EARLY);
+    expect_result(2, 3, 1, LOSS_NONE);
+    expect_result(1, 4, 1, LOSS_NONE);
+    expect_result(3, 3, 1, LOSS_NONE);
+    expect_result(0, 4, 1, LOSS_NONE);
+    expect_result(0, 5, 0, LOSS_CUT);
+    expect_result(1, 5, 1, LOSS_NONE);
+    expect_result(0, 6, 0, LOSS_NONE);
+    expect_result(0, 7, 1, LOSS_NONE);
+    expect_result(2, 5, 0, LOSS_CUT);
+    expect_result(3, 5, 0, LOSS_EARLY);
+    expect_result(2, 6, 0, LOSS_NONE);
+    expect_result(2, 7, 1, LOSS_NONE);
+    for (int i = 0; i < 4; i++) begin
+      expect_result(0, SAME_FIRST + 2 * i, i == 3, (i == 3) ? LOSS_NONE : LOSS_EARLY);
+      expect_result(0, SAME_FIRST + 2 * i + 1, 1, LOSS_NONE);
+    end
+    $display("cuts: %0d bursts, %0d pilot measurements and %0d corrections checked, %0d symbols filled the store after a cut",
+             bursts_total, pilots_checked, corrections_checked, cut_fills);
+    $display("cuts: %0d symbols returned from bin 0 in order, %0d of them stopped early", symbols_returned, symbols_stopped);
+  endtask
+
+  function automatic void expect_result(int c, int k, bit measured, int loss);
+    if (!record_pilot_valid[c][k]) begin
+      fail($sformatf("bench: PILOT of carrier %0d burst %0d was never read", c, k));
+    end else if (record_measured[c][k] != measured || record_loss[c][k] != loss) begin
+      fail($sformatf("bench: carrier %0d burst %0d was taken as %s, not as planned", c, k,
+                     record_measured[c][k] ? "measured" : {"unmeasured (", loss_reason(c, k), ")"}));
+    end else if (measured && !record_angles_valid[c][k]) begin
+      fail($sformatf("bench: the measured result of carrier %0d burst %0d has no angles to compare", c, k));
+    end
+  endfunction
+
 endmodule
