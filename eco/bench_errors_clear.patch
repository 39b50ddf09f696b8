diff -ruN a/tb/quesnel_afc_tb.sv b/tb/quesnel_afc_tb.sv
--- a/tb/quesnel_afc_tb.sv
+++ b/tb/quesnel_afc_tb.sv
@@ -461,6 +461,7 @@
     if (pending_gap[c]) begin
       if (frame_state[c] != 0) begin
         expect_gap[c] = count_up(expect_gap[c], 255);
+        sweep_note(c, 1);
       end
       frame_state[c] = 0;
       next_fill[c] = 1;
@@ -469,6 +470,7 @@
     if (mark) begin
       if (frame_state[c] == 1) begin
         expect_early[c] = count_up(expect_early[c], 255);
+        sweep_note(c, 0);
         next_fill[c] = 1;
       end
       frame_state[c] = 1;
@@ -566,6 +568,7 @@
   int          words_checked = 0;
   int          longest_burst = 0;
   int          skipped_symbols [4];
+  int          drops_cleared [4];         // skipped symbols at the last clear of the drop count
   longint      record_start [4][RECORD_DEPTH];
   longint      record_end [4][RECORD_DEPTH];
   logic [31:0] record_increment [4][RECORD_DEPTH];
@@ -810,6 +813,7 @@
   bit  register_hold = 0;            // only an urgent access may start
   int  acks_seen = 0;
   int  requests_raised = 0;
+  longint request_ps = 0;            // time at which reg_req last rose
 
   task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] value, output bit done, input bit urgent = 0,
@@ -838,6 +842,7 @@
     reg_write = write;
     reg_wdata = write ? data : random_next();
     reg_req = 1;
+    request_ps = now_ps();
     requests_raised++;
     waited = 0;
     do begin
@@ -1738,6 +1743,7 @@
       increment_pending[c] = 0;
       burst_count[c] = 0;
       skipped_symbols[c] = 0;
+      drops_cleared[c] = 0;
     end
     group_size = 0;
     control_value = CONTROL_RESET;
@@ -1843,6 +1849,7 @@
       phase_mark[c] = '0;
       increment_next[c] = '0;
       skipped_symbols[c] = 0;
+      drops_cleared[c] = 0;
       offset_switch_word[c] = 0;
       offset_after_switch[c] = 0;
       cut_mark[c] = -1;
@@ -1937,16 +1944,45 @@
         if (value != 0) begin
           fail($sformatf("carrier %0d ERRORS %h, expected 0", c, value));
         end
-      end else begin
-        if (value[7:0] != 8'(expect_early[c]) || value[15:8] != 8'(expect_excess[c])
-            || value[23:16] != 8'(expect_gap[c]) || value[31:24] != 8'(skipped_symbols[c])) begin
-          fail($sformatf("carrier %0d ERRORS %h, expected early %0d excess %0d gaps %0d drops %0d", c, value,
-                         expect_early[c], expect_excess[c], expect_gap[c], skipped_symbols[c]));
-        end
+      end else if (value !== errors_expected(c)) begin
+        fail($sformatf("carrier %0d ERRORS %h, expected early %0d excess %0d gaps %0d drops %0d", c, value,
+                       expect_early[c], expect_excess[c], expect_gap[c], skipped_symbols[c] - drops_cleared[c]));
       end
     end
   endtask
 
+  function automatic logic [31:0] errors_expected(int c);
+    return {8'(skipped_symbols[c] - drops_cleared[c]), 8'(expect_gap[c]), 8'(expect_excess[c]), 8'(expect_early[c])};
+  endfunction
+
+  // Writes ERRORS c and reads it back in the next access. The reference counts are cleared at once, so
+  // this is only for times without framing events on the carrier.
+  task automatic clear_errors(int c, logic [31:0] data);
+    logic [31:0] value;
+    bit          done;
+    register_hold = 1;
+    wait (!register_busy);
+    register_access(1, carrier_address(c, ERRORS_OFFSET), data, value, done, 1);
+    if (data[7:0] != 0) begin
+      expect_early[c] = 0;
+    end
+    if (data[15:8] != 0) begin
+      expect_excess[c] = 0;
+    end
+    if (data[23:16] != 0) begin
+      expect_gap[c] = 0;
+    end
+    if (data[31:24] != 0) begin
+      drops_cleared[c] = skipped_symbols[c];
+    end
+    register_access(0, carrier_address(c, ERRORS_OFFSET), '0, value, done, 1);
+    register_hold = 0;
+    if (!done || value !== errors_expected(c)) begin
+      fail($sformatf("carrier %0d ERRORS reads %h (done %0d) right after a write of %h, expected %h", c, value, done,
+                     data, errors_expected(c)));
+    end
+  endtask
+
   task automatic check_all_sent();
     for (int c = 0; c < 4; c++) begin
       while (candidate_head[c] < candidate_tail[c]) begin
@@ -2387,6 +2423,7 @@
     if (acks_seen != requests_raised) begin
       fail($sformatf("%0d acknowledges for %0d requests", acks_seen, requests_raised));
     end
+    clear_sweep();
 
     // a core reset returns every register to its reset value
     core_reset(128.0);
@@ -2411,6 +2448,182 @@
     end
   endtask
 
+  // CLEARS AGAINST FRAMING EVENTS
+  localparam int SWEEP_TRIALS = 96;
+  localparam int SWEEP_FIRST  = 16;      // word of the first train
+  localparam int SWEEP_PERIOD = 51;      // words from one train to the next, 0.16 ns of drift against clk_reg
+  localparam int SWEEP_WORDS  = 21;
+  localparam int SWEEP_EVENTS = 8;       // room for the events of one kind in a train
+
+  bit     sweep_on = 0;
+  int     sweep_trial = 0;
+  int     sweep_count [SWEEP_TRIALS][2];                 // early marks, gaps
+  longint sweep_event_ps [SWEEP_TRIALS][2][SWEEP_EVENTS];
+  longint sweep_request_ps [SWEEP_TRIALS];
+  int     sweep_left [SWEEP_TRIALS];                     // the cleared count after the train
+
+  // Time in ps. $realtime goes through a real variable, because one of the simulators reads it as $time
+  // inside a cast.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic void sweep_note(int c, int kind);
+    int n;
+    if (!sweep_on || c != 0) begin
+      return;
+    end
+    n = sweep_count[sweep_trial][kind];
+    if (n < SWEEP_EVENTS) begin
+      sweep_event_ps[sweep_trial][kind][n] = now_ps();
+    end
+    sweep_count[sweep_trial][kind] = n + 1;
+  endfunction
+
+  // Carrier 0 sends trains of "mark, mark, none" words, each group giving a gap and an early mark, and a
+  // write in each train clears the early-mark count (even trials) or the gap count (odd trials). Since
+  // clk_reg is locked to clk_core and each event has a fixed path from its clk_adc edge, an event is
+  // counted after the clear exactly when its word went out T or later after the request, with one T for
+  // each kind, and it meets the clear when it went out in [T - 1 ns, T). The request steps across the
+  // trains by 0.16 ns, so the counts left must agree on one T to within a fraction of a cycle, and some
+  // trials must have met each kind of event with each kind of clear.
+  task automatic clear_sweep();
+    logic [31:0] value;
+    bit          done;
+    longint      landing [2];
+    int          start;
+    int          kind;
+    int          total;
+    int          left;
+    longint      offset;
+    longint      low [2];
+    longint      high [2];
+    int          met [2][2];
+    bit          hit;
+    int          errors_before;
+    string       kind_name [2];
+    kind_name = '{"early-mark", "gap"};
+    errors_before = error_count;
+
+    // a write lands a fixed time after its request, as rate_strobe shows
+    for (int i = 0; i < 2; i++) begin
+      fork
+        register_write(ADDRESS_RATE, 32'h0000_0100 * (i + 1));
+        begin
+          @(posedge clk_core iff rate_strobe === 1'b1);
+          landing[i] = now_ps() - request_ps;
+        end
+      join
+      wait_core_cycles(5);
+    end
+    if (landing[0] != landing[1]) begin
+      fail($sformatf("bench: RATE writes land %0d ps and %0d ps after their requests", landing[0], landing[1]));
+    end
+
+    // trains on carrier 0 only
+    for (int c = 1; c < 4; c++) begin
+      carrier_on[c] = 0;
+    end
+    start = word_position[0] + SWEEP_FIRST;
+    for (int w = start; w < start + SWEEP_TRIALS * SWEEP_PERIOD; w++) begin
+      mark_plan[0][w] = ((w - start) % SWEEP_PERIOD < SWEEP_WORDS) && ((w - start) % 3 != 2);
+      gap_plan[0][w] = !mark_plan[0][w];
+    end
+    stop_word[0] = start + SWEEP_TRIALS * SWEEP_PERIOD;
+    traffic_on = 1;
+    for (int t = 0; t < SWEEP_TRIALS; t++) begin
+      kind = t % 2;
+      wait_word(0, start + t * SWEEP_PERIOD - 4);
+      sweep_trial = t;
+      sweep_count[t] = '{0, 0};
+      sweep_on = 1;
+      wait_word(0, start + t * SWEEP_PERIOD + 9 + (t / 2) % 3);
+      register_access(1, carrier_address(0, ERRORS_OFFSET), (kind == 0) ? 32'h0000_00FF : 32'h00FF_0000, value, done);
+      sweep_request_ps[t] = request_ps;
+      wait_word(0, start + t * SWEEP_PERIOD + SWEEP_WORDS + 9);
+      sweep_on = 0;
+      register_read(carrier_address(0, ERRORS_OFFSET), value);
+      total = sweep_count[t][kind];
+      left = (kind == 0) ? int'(value[7:0]) : int'(value[23:16]);
+      sweep_left[t] = left;
+      if (kind == 0) begin
+        expect_early[0] = left;
+      end else begin
+        expect_gap[0] = left;
+      end
+      if (total > SWEEP_EVENTS) begin
+        fail($sformatf("bench: train %0d holds %0d events of one kind", t, total));
+      end else if (left > total) begin
+        fail($sformatf("carrier 0 counts %0d %s events after a clear in a train of %0d (trial %0d)", left,
+                       kind_name[kind], total, t));
+      end
+      if (value !== errors_expected(0)) begin
+        fail($sformatf("carrier 0 ERRORS %h after a clear of the %s count in trial %0d, expected %h", value,
+                       kind_name[kind], t, errors_expected(0)));
+      end
+    end
+    traffic_on = 0;
+
+    // one T for each kind: events from T on are counted, the ones before are lost
+    for (int k = 0; k < 2; k++) begin
+      low[k] = -64'sd1_000_000;
+      high[k] = 64'sd1_000_000;
+    end
+    for (int t = 0; t < SWEEP_TRIALS; t++) begin
+      kind = t % 2;
+      total = sweep_count[t][kind];
+      left = sweep_left[t];
+      if (total > SWEEP_EVENTS || left > total) begin
+        continue;
+      end
+      if (left < total) begin
+        offset = sweep_event_ps[t][kind][total - left - 1] - sweep_request_ps[t];
+        low[kind] = (offset > low[kind]) ? offset : low[kind];
+      end
+      if (left > 0) begin
+        offset = sweep_event_ps[t][kind][total - left] - sweep_request_ps[t];
+        high[kind] = (offset < high[kind]) ? offset : high[kind];
+      end
+      if (low[kind] >= high[kind]) begin
+        fail($sformatf("carrier 0 counts %0d of %0d %s events after the clear in trial %0d, which no single clear cycle explains together with the trials before",
+                       left, total, kind_name[kind], t));
+        low[kind] = -64'sd1_000_000;
+        high[kind] = 64'sd1_000_000;
+      end
+    end
+
+    // trials in which an event surely fell in the clear's cycle, by kind of clear and kind of event
+    met = '{'{0, 0}, '{0, 0}};
+    for (int t = 0; t < SWEEP_TRIALS; t++) begin
+      for (int k = 0; k < 2; k++) begin
+        hit = 0;
+        for (int n = 0; n < sweep_count[t][k] && n < SWEEP_EVENTS; n++) begin
+          offset = sweep_event_ps[t][k][n] - sweep_request_ps[t];
+          hit = hit || (offset >= high[k] - 1000 && offset <= low[k]);
+        end
+        met[t % 2][k] += hit;
+      end
+    end
+    if (verbose) begin
+      $display("clear sweep: early marks lost up to %0d ps and counted from %0d ps, gaps lost up to %0d ps and counted from %0d ps",
+               low[0], high[0], low[1], high[1]);
+    end
+    $display("clear sweep: a write lands %0d ps after its request; a clear takes early marks sent before %0.3f ns and gaps before %0.3f ns from the request",
+             landing[0], real'(high[0]) / 1000.0, real'(high[1]) / 1000.0);
+    $display("clear sweep: trials with an event in the clear's cycle: early-mark clear with an early mark %0d and a gap %0d, gap clear with a gap %0d and an early mark %0d",
+             met[0][0], met[0][1], met[1][1], met[1][0]);
+    for (int c = 0; c < 2; c++) begin
+      for (int k = 0; k < 2; k++) begin
+        if (met[c][k] == 0 && error_count == errors_before) begin
+          fail($sformatf("bench: no clear of the %s count met a %s event in its cycle", kind_name[c], kind_name[k]));
+        end
+      end
+    end
+    clear_errors(0, 32'hFFFF_FFFF);
+  endtask
+
   // early, late and missing marks, gaps, an overflow and bins with gaps
   task automatic test_errors();
     symbols_per_carrier = 24;
@@ -2492,9 +2705,41 @@
         fail($sformatf("carrier %0d dropped no symbol while fft_ready was low", c));
       end
     end
+    errors_clears();
     queue_overflow();
   endtask
 
+  // The counts are now (early, excess, gaps) 2, 2, 0 on carrier 0, 255, 1, 0 on carrier 1, 0, 0, 2 on
+  // carrier 2 and 2, 1, 255 on carrier 3, and every carrier has dropped symbols in the overflow. Each
+  // clear below leaves some count of its carrier above zero, and every carrier is read again after it.
+  task automatic errors_clears();
+    for (int c = 0; c < 4; c++) begin
+      clear_errors(c, 32'h0);
+    end
+    check_counters(0);
+
+    // writes beside ERRORS and to SYMBOLS
+    register_write(carrier_address(0, SYMBOLS_OFFSET), 32'hFFFF_FFFF);
+    register_write(12'h114, 32'hFFFF_FFFF);
+    register_write(12'h190, 32'hFFFF_FFFF);
+    register_write(12'h910, 32'hFFFF_FFFF);
+    check_counters(0);
+
+    // each count alone, a saturated early-mark count first
+    clear_errors(1, 32'h0000_00FF);
+    check_counters(0);
+    clear_errors(0, 32'h0000_0100);
+    check_counters(0);
+    clear_errors(2, 32'h0080_0000);
+    check_counters(0);
+    clear_errors(0, 32'h0100_0000);
+    check_counters(0);
+
+    // all four at once, with a saturated gap count
+    clear_errors(3, 32'h1020_4080);
+    check_counters(0);
+  endtask
+
   // The FFT holds back carrier 3's bins for five bursts, far beyond its round trip. The fifth burst
   // finds the carrier's burst queue full and is lost, so its bins are discarded and PILOT keeps its value.
   task automatic queue_overflow();
