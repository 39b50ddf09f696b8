`timescale 1ns/1ps

module quesnel_afc_tb;

  // SIZES
  localparam int FFT_SIZE      = 1024;
  localparam int PREFIX_LENGTH = 128;
  localparam int SYMBOL_LENGTH = 1152;
  localparam int SYMBOL_WORDS  = 576;
  localparam int OFFSETS       = 4;       // PREFIX_OFFSETS of this build
  localparam int STREAM_WORDS  = 65536;   // per carrier
  localparam int QUEUE_DEPTH   = 64;
  localparam int RECORD_DEPTH  = 256;     // bursts recorded per carrier
  localparam int RETURN_DEPTH  = 16;
  localparam int CHANGE_DEPTH  = 4096;
  localparam real PI           = 3.14159265358979323846;
  localparam real AMPLITUDE    = 12.5;    // gives 400 rms per component in time
  localparam int DRIFT_ROUNDING = 1 << 14;  // each drift term is rounded before the sum
  localparam int SETTLED_LIMIT = 3277;      // 0.05 subcarrier spacing in angle units
  localparam int SETTLED_BURSTS = 15;
  localparam int ANGLE_TOLERANCE = 4;       // arctangent against the exact angle, in angle units
  localparam int PILOT_TO_DRIFT = 22;       // last pilot at bin_ to the drift angle, from the pilot loop budget
  localparam int TIMING_SLACK   = 12;
  localparam int SATURATION_SYMBOLS = 12;
  localparam int LOOP_SYMBOLS = 80;        // symbols of the offset and drift runs before the saturation
  localparam int TRACKING_BURST = 64;      // first burst whose rate update counts as tracking
  localparam longint RATE_STEP_ACQUISITION = 34359;        // 4 ppm, rate_word bounds in LSBs of 2^-33
  localparam longint RATE_EXCURSION_ACQUISITION = 85899;   // 10 ppm
  localparam longint RATE_STEP_TRACKING = 8589;            // 1 ppm
  localparam longint RATE_EXCURSION_TRACKING = 85899;      // 10 ppm
  localparam int CUT_PAIRS = 200;          // bins of a cut symbol before the next bin 0
  localparam int BUFFER_WORDS = 1024;      // per carrier
  localparam int CREDITS = 16;             // words of a burst read ahead of fft_ready

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_GAINS   = 12'h008;
  localparam logic [11:0] ADDRESS_RATE    = 12'h00C;
  localparam int INCREMENT_OFFSET = 'h00;
  localparam int PREFIX_OFFSET    = 'h04;
  localparam int PILOT_OFFSET     = 'h08;
  localparam int SYMBOLS_OFFSET   = 'h0C;
  localparam int ERRORS_OFFSET    = 'h10;
  localparam logic [31:0] ID_VALUE      = 32'h0AFC0003;
  localparam logic [31:0] CONTROL_RESET = 32'h0;
  localparam logic [31:0] GAINS_RESET   = 32'h03102040;

  // DESIGN PORTS
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_adc;
  logic         rst_adc_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [191:0] adc_data;
  logic [3:0]   adc_valid;
  logic [3:0]   adc_mark;
  logic [47:0]  fft_data;
  logic [1:0]   fft_carrier;
  logic         fft_start;
  logic         fft_valid;
  logic         fft_ready;
  logic [63:0]  bin_data;
  logic [9:0]   bin_index;
  logic [1:0]   bin_carrier;
  logic         bin_valid;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  rate_word;
  logic         rate_strobe;

  quesnel_afc dut (.*);

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         adc_period;
  real         reg_period;
  real         watchdog_ns;
  int          symbols_per_carrier = 0;
  real         frequency_offset [4];   // cycles per sample
  real         drift;                  // fractional clk_adc error, positive is fast
  bit          rate_follow = 1;        // the front end steers clk_adc by rate_word
  real         amplitude [4];          // per bin and component
  int          sample_offset [4];      // true symbol start minus mark, in samples
  int          first_mark [4];
  bit          carrier_on [4];
  int          round_trip = 0;             // 0 for short, else cycles from first word to last pilot
  int          ready_percent = 0;          // 100 for steady fft_ready
  bit          ready_hold = 0;             // fft_ready held low
  bit          bin_gaps = 0;
  bit          track_loops = 0;            // read INCREMENT, PREFIX and PILOT around every burst
  bit          check_corrections = 0;
  bit          check_prefix_model = 0;
  bit          drops_allowed = 0;
  logic [31:0] gains_value;

  // ERROR REPORTING
  int    error_count = 0;
  string first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 60) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("checked: %0d bursts (%0d words), %0d corrections, %0d rate updates, %0d pilot and %0d prefix results, %0d register accesses",
             bursts_total, words_checked, corrections_checked, rate_updates_checked, pilots_checked, prefix_checked, acks_seen);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CLOCKS
  longint core_cycle = 0;

  initial begin
    clk_core = 0;
    clk_adc  = 0;
    clk_reg  = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_period = 1.0;
    adc_period = 4.16;
    reg_period = 4.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("adc_period_ns=%f", adc_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  initial begin
    #0.01;
    #(core_period * random_range(0, 99) / 100.0);
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.01;
    #(adc_period * random_range(0, 99) / 100.0);
    forever begin
      #(adc_period / 2.0) clk_adc = ~clk_adc;
    end
  end

  initial begin
    #0.01;
    #(reg_period * random_range(0, 99) / 100.0);
    forever begin
      #(reg_period / 2.0) clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // a clock's period as simulated, its half period rounded to the 1 ps step
  function automatic longint clock_ps(real period);
    return 2 * longint'(period * 500.0);
  endfunction

  task automatic wait_core_cycle(longint target);
    while (core_cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // FFT ARITHMETIC
  real fft_real [FFT_SIZE];
  real fft_imag [FFT_SIZE];
  real twiddle_cos [FFT_SIZE / 2];
  real twiddle_sin [FFT_SIZE / 2];
  int  cos_table [4096];
  int  sin_table [4096];

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  initial begin
    for (int i = 0; i < FFT_SIZE / 2; i++) begin
      twiddle_cos[i] = $cos(2.0 * PI * i / FFT_SIZE);
      twiddle_sin[i] = $sin(2.0 * PI * i / FFT_SIZE);
    end
    for (int p = 0; p < 4096; p++) begin
      cos_table[p] = round_away(2047.0 * $cos(2.0 * PI * p / 4096.0));
      sin_table[p] = round_away(2047.0 * $sin(2.0 * PI * p / 4096.0));
    end
  end

  function automatic int bit_reverse(int value);
    int result = 0;
    for (int b = 0; b < 10; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  // radix 2, in place on fft_real and fft_imag, unscaled in both directions
  function automatic void run_fft(bit inverse);
    real swap_value;
    real wr;
    real wi;
    real tr;
    real ti;
    int  j;
    int  half;
    int  step;
    int  a;
    int  b;
    for (int i = 0; i < FFT_SIZE; i++) begin
      j = bit_reverse(i);
      if (j > i) begin
        swap_value = fft_real[i];
        fft_real[i] = fft_real[j];
        fft_real[j] = swap_value;
        swap_value = fft_imag[i];
        fft_imag[i] = fft_imag[j];
        fft_imag[j] = swap_value;
      end
    end
    for (int length = 2; length <= FFT_SIZE; length = length * 2) begin
      half = length / 2;
      step = FFT_SIZE / length;
      for (int i = 0; i < FFT_SIZE; i += length) begin
        for (int k = 0; k < half; k++) begin
          wr = twiddle_cos[k * step];
          wi = inverse ? twiddle_sin[k * step] : -twiddle_sin[k * step];
          a = i + k;
          b = a + half;
          tr = fft_real[b] * wr - fft_imag[b] * wi;
          ti = fft_real[b] * wi + fft_imag[b] * wr;
          fft_real[b] = fft_real[a] - tr;
          fft_imag[b] = fft_imag[a] - ti;
          fft_real[a] = fft_real[a] + tr;
          fft_imag[a] = fft_imag[a] + ti;
        end
      end
    end
  endfunction

  // DEROTATION REFERENCE
  function automatic int saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic logic [23:0] rotate_sample(logic [23:0] sample, logic [31:0] phase);
    int     p;
    longint xi;
    longint xq;
    longint yi;
    longint yq;
    int     oi;
    int     oq;
    p = int'(phase[31:20]);
    xi = longint'($signed(sample[11:0]));
    xq = longint'($signed(sample[23:12]));
    yi = xi * cos_table[p] - xq * sin_table[p];
    yq = xi * sin_table[p] + xq * cos_table[p];
    oi = saturate((yi + 1024) >>> 11, 12);
    oq = saturate((yq + 1024) >>> 11, 12);
    return {oq[11:0], oi[11:0]};
  endfunction

  // SIGNAL GENERATOR
  logic [23:0] stream [4][2 * STREAM_WORDS];
  int          generated_samples [4];
  int          generated_symbols [4];
  real         timing_drift [4];       // samples
  bit          mark_plan [4][STREAM_WORDS];
  bit          gap_plan [4][STREAM_WORDS];
  int          stop_word [4];
  int          word_position [4];
  bit          traffic_on = 0;

  // pilot signs from x^11 + x^2 + 1 started at all ones, so that the pilots add to no pulse that clips
  int pilot_sign [FFT_SIZE / 8];

  initial begin
    logic [10:0] register;
    register = '1;
    for (int q = 0; q < FFT_SIZE / 8; q++) begin
      pilot_sign[q] = register[10] ? -1 : 1;
      register = {register[9:0], register[10] ^ register[8]};
    end
  end

  function automatic void generate_symbol(int c);
    int  start;
    int  n;
    int  p;
    real data_real;
    real data_imag;
    real k;
    real angle;
    real sample_real;
    real sample_imag;
    real effective;
    logic [11:0] quantized_real;
    logic [11:0] quantized_imag;
    start = 2 * first_mark[c] + sample_offset[c] + SYMBOL_LENGTH * (generated_symbols[c] - 1);
    for (int bin = 0; bin < FFT_SIZE; bin++) begin
      if (bin % 8 == 0) begin
        data_real = pilot_sign[bin / 8] * amplitude[c];
        data_imag = pilot_sign[bin / 8] * amplitude[c];
      end else begin
        data_real = (random_next() % 2 == 1) ? amplitude[c] : -amplitude[c];
        data_imag = (random_next() % 2 == 1) ? amplitude[c] : -amplitude[c];
      end
      k = (bin < FFT_SIZE / 2) ? bin : bin - FFT_SIZE;
      angle = -2.0 * PI * k * timing_drift[c] / FFT_SIZE;
      fft_real[bin] = data_real * $cos(angle) - data_imag * $sin(angle);
      fft_imag[bin] = data_real * $sin(angle) + data_imag * $cos(angle);
    end
    run_fft(1);
    for (int i = 0; i < SYMBOL_LENGTH; i++) begin
      p = start + i;
      if (p < 0 || p >= 2 * STREAM_WORDS) begin
        continue;
      end
      n = (i < PREFIX_LENGTH) ? i + FFT_SIZE - PREFIX_LENGTH : i - PREFIX_LENGTH;
      angle = 2.0 * PI * (frequency_offset[c] * p - $floor(frequency_offset[c] * p));
      sample_real = fft_real[n] * $cos(angle) - fft_imag[n] * $sin(angle);
      sample_imag = fft_real[n] * $sin(angle) + fft_imag[n] * $cos(angle);
      quantized_real = 12'(saturate(longint'(round_away(sample_real)), 12));
      quantized_imag = 12'(saturate(longint'(round_away(sample_imag)), 12));
      stream[c][p] = {quantized_imag, quantized_real};
    end
    generated_samples[c] = start + SYMBOL_LENGTH;
    effective = drift;
    if (rate_follow) begin
      effective += real'($signed(rate_word)) / 8589934592.0;
    end
    timing_drift[c] = timing_drift[c] + SYMBOL_LENGTH * effective;
    generated_symbols[c]++;
  endfunction

  function automatic void plan_marks(int c, int symbols);
    for (int w = 0; w < STREAM_WORDS; w++) begin
      mark_plan[c][w] = 0;
      gap_plan[c][w] = 0;
    end
    for (int m = 0; m < symbols + 1; m++) begin
      if (first_mark[c] + SYMBOL_WORDS * m < STREAM_WORDS) begin
        mark_plan[c][first_mark[c] + SYMBOL_WORDS * m] = 1;
      end
    end
    stop_word[c] = first_mark[c] + SYMBOL_WORDS * symbols + 8;
  endfunction

  function automatic int mark_word(int c, int m);
    return first_mark[c] + SYMBOL_WORDS * m;
  endfunction

  // FRAMING REFERENCE
  bit  received [4][STREAM_WORDS];
  bit  received_gap [4][STREAM_WORDS];
  bit  pending_gap [4];
  bit  model_blind = 0;                    // words are not taken while a reset holds the input side
  int  frame_state [4];                // 0 idle, 1 in progress, 2 complete
  int  frame_count [4];
  int  frame_mark [4];
  bit  frame_fill [4];
  bit  next_fill [4];
  bit  excess_run [4];
  int  expect_symbols [4];
  int  expect_early [4];
  int  expect_excess [4];
  int  expect_gap [4];
  int  candidate_mark [4][QUEUE_DEPTH];
  bit  candidate_fill [4][QUEUE_DEPTH];
  bit  candidate_optional [4][QUEUE_DEPTH];
  real candidate_time [4][QUEUE_DEPTH];
  int  candidate_head [4];
  int  candidate_tail [4];
  int  last_complete_word [4];

  function automatic void framing_reset(int c);
    frame_state[c] = 0;
    frame_count[c] = 0;
    next_fill[c] = 1;
    excess_run[c] = 0;
    pending_gap[c] = 1;
    expect_symbols[c] = 0;
    expect_early[c] = 0;
    expect_excess[c] = 0;
    expect_gap[c] = 0;
    candidate_head[c] = 0;
    candidate_tail[c] = 0;
  endfunction

  function automatic int count_up(int value, int limit);
    return (value < limit) ? value + 1 : value;
  endfunction

  function automatic void framing_step(int c, int w, bit valid, bit mark);
    if (!valid || model_blind) begin
      pending_gap[c] = 1;
      return;
    end
    received[c][w] = 1;
    received_gap[c][w] = pending_gap[c];
    if (pending_gap[c]) begin
      if (frame_state[c] != 0) begin
        expect_gap[c] = count_up(expect_gap[c], 255);
        sweep_note(c, 1);
      end
      frame_state[c] = 0;
      next_fill[c] = 1;
      pending_gap[c] = 0;
    end
    if (mark) begin
      if (frame_state[c] == 1) begin
        expect_early[c] = count_up(expect_early[c], 255);
        sweep_note(c, 0);
        next_fill[c] = 1;
      end
      frame_state[c] = 1;
      frame_count[c] = 1;
      frame_mark[c] = w;
      frame_fill[c] = next_fill[c];
      next_fill[c] = 0;
      excess_run[c] = 0;
    end else if (frame_state[c] == 1) begin
      frame_count[c]++;
      if (frame_count[c] == SYMBOL_WORDS) begin
        frame_state[c] = 2;
        excess_run[c] = 0;
        expect_symbols[c] = count_up(expect_symbols[c], 65535);
        last_complete_word[c] = w;
        if (candidate_tail[c] - candidate_head[c] >= QUEUE_DEPTH) begin
          fail($sformatf("bench: symbol queue of carrier %0d overflowed", c));
        end else begin
          candidate_mark[c][candidate_tail[c] % QUEUE_DEPTH] = frame_mark[c];
          candidate_fill[c][candidate_tail[c] % QUEUE_DEPTH] = frame_fill[c];
          candidate_optional[c][candidate_tail[c] % QUEUE_DEPTH] = 0;
          candidate_time[c][candidate_tail[c] % QUEUE_DEPTH] = $realtime;
          candidate_tail[c]++;
        end
      end
    end else if (frame_state[c] == 2) begin
      if (!excess_run[c]) begin
        expect_excess[c] = count_up(expect_excess[c], 255);
        excess_run[c] = 1;
        next_fill[c] = 1;
      end
    end
  endfunction

  // a symbol completed just before an input reset may or may not have reached the buffer
  function automatic void mark_recent_optional(int words);
    for (int c = 0; c < 4; c++) begin
      if (candidate_tail[c] > candidate_head[c] && word_position[c] - last_complete_word[c] <= words) begin
        candidate_optional[c][(candidate_tail[c] - 1) % QUEUE_DEPTH] = 1;
      end
    end
  endfunction

  // ADC DRIVER
  always @(negedge clk_adc) begin
    adc_step();
  end

  task automatic adc_step();
    bit valid;
    bit mark;
    int w;
    for (int c = 0; c < 4; c++) begin
      valid = 0;
      mark = 0;
      w = word_position[c];
      if (traffic_on && carrier_on[c] && w < stop_word[c]) begin
        while (generated_samples[c] <= 2 * w + 1) begin
          generate_symbol(c);
        end
        valid = !gap_plan[c][w];
        mark = mark_plan[c][w];
        adc_data[48 * c +: 48] = {stream[c][2 * w + 1], stream[c][2 * w]};
        word_position[c] = w + 1;
        framing_step(c, w, valid, mark);
      end else if (traffic_on && carrier_on[c]) begin
        pending_gap[c] = 1;
      end
      if (!valid) begin
        adc_data[48 * c +: 48] = {16'(random_next()), random_next()};
      end
      adc_valid[c] = valid;
      adc_mark[c] = valid ? mark : 1'(random_next());
    end
  endtask

  // FFT PORT MONITOR AND CHECKER
  logic [31:0] phase_mark [4];
  logic [31:0] increment_next [4];
  bit          increment_pending [4];
  int          core_epoch = 0;
  int          burst_count [4];           // bursts since the last core reset
  int          bursts_total = 0;
  bit          burst_active = 0;
  bit          burst_cut_allowed = 0;
  int          burst_carrier = 0;
  int          burst_word = 0;
  int          burst_mark = 0;
  logic [31:0] burst_phase;
  logic [31:0] burst_increment;
  longint      burst_first_cycle = 0;
  int          burst_samples_real [SYMBOL_LENGTH];
  int          burst_samples_imag [SYMBOL_LENGTH];
  int          burst_mismatches = 0;
  int          words_checked = 0;
  int          longest_burst = 0;
  int          skipped_symbols [4];
  int          drops_cleared [4];         // skipped symbols at the last clear of the drop count
  longint      record_start [4][RECORD_DEPTH];
  longint      record_end [4][RECORD_DEPTH];
  logic [31:0] record_increment [4][RECORD_DEPTH];
  logic [31:0] record_phase [4][RECORD_DEPTH];
  int          record_mark [4][RECORD_DEPTH];
  bit          record_fill [4][RECORD_DEPTH];
  logic [31:0] record_prefix [4][RECORD_DEPTH];
  bit          record_prefix_valid [4][RECORD_DEPTH];
  logic [31:0] record_pilot [4][RECORD_DEPTH];
  bit          record_pilot_valid [4][RECORD_DEPTH];
  longint      record_last_pilot [4][RECORD_DEPTH];
  longint      record_returned [4][RECORD_DEPTH];    // cycle of the last pilot at bin_, 0 until then
  int          group_carrier [4];
  longint      group_first_cycle = 0;
  int          group_size = 0;
  int          longest_frame = 0;
  int          frame_groups = 0;
  int          corrections_checked = 0;
  int          rate_updates_checked = 0;
  int          prefix_checked = 0;
  int          prefix_at_offset [4];
  int          prefix_compared [4];

  real trace_from;
  real trace_to;
  bit  verbose;

  initial begin
    trace_from = -1.0;
    trace_to = -1.0;
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    verbose = $test$plusargs("verbose");
  end

  // fft_ready as sampled at the previous edge, which alone may admit a word
  logic ready_before = 0;
  int   words_after_ready_low = 0;
  int   first_reset_cycles = 0;          // the port is judged only once a core reset has acted

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 && first_reset_cycles < 8) begin
      first_reset_cycles++;
    end
    if ($realtime >= trace_from && $realtime <= trace_to) begin
      $display("%0.3f port valid %b ready %b start %b carrier %0d data %h | bin valid %b index %0d carrier %0d | word %0d",
               $realtime, fft_valid, fft_ready, fft_start, fft_carrier, fft_data, bin_valid, bin_index, bin_carrier, burst_word);
    end
    if (fft_valid === 1'b1 && ready_before !== 1'b1 && first_reset_cycles > 6) begin
      words_after_ready_low++;
      if (words_after_ready_low <= 3) begin
        fail($sformatf("fft_valid high in the cycle after fft_ready was low (carrier %0d, burst word %0d)",
                       fft_carrier, burst_word));
      end
    end
    if (fft_valid !== 1'b0 && fft_valid !== 1'b1 && rst_core_n === 1'b1 && core_cycle > 20) begin
      fail("fft_valid is unknown");
    end
    port_monitor();
    ready_before = fft_ready;
  end

  // every word presented with fft_valid high is taken, once a core reset has acted
  task automatic port_monitor();
    if (rst_core_n !== 1'b1 || first_reset_cycles <= 6) begin
      return;
    end
    if (fft_valid !== 1'b1) begin
      return;
    end
    if (fft_start === 1'b1) begin
      if (burst_active && !burst_cut_allowed) begin
        fail($sformatf("burst of carrier %0d cut after %0d words", burst_carrier, burst_word));
      end
      start_burst(int'(fft_carrier));
    end else if (!burst_active) begin
      fail("fft_valid word outside a burst");
      return;
    end
    if (!burst_active) begin
      return;
    end
    if (int'(fft_carrier) != burst_carrier) begin
      fail($sformatf("fft_carrier changed inside a burst of carrier %0d", burst_carrier));
    end
    check_word();
    burst_word++;
    if (burst_word == SYMBOL_WORDS) begin
      end_burst();
    end
  endtask

  task automatic start_burst(int c);
    logic [23:0] expected;
    bit          matched;
    int          w;
    int          k;
    burst_active = 1;
    burst_cut_allowed = 0;
    burst_carrier = c;
    burst_word = 0;
    burst_mismatches = 0;
    burst_first_cycle = core_cycle;
    burst_phase = phase_mark[c];
    burst_increment = increment_next[c];
    if (increment_pending[c]) begin
      fail($sformatf("bench: INCREMENT of carrier %0d was still being read when its burst started", c));
    end
    matched = 0;
    w = -1;
    while (candidate_head[c] < candidate_tail[c]) begin
      w = candidate_mark[c][candidate_head[c] % QUEUE_DEPTH];
      expected = rotate_sample(stream[c][2 * w], burst_phase);
      if (expected == fft_data[23:0]) begin
        matched = 1;
        break;
      end
      if (!candidate_optional[c][candidate_head[c] % QUEUE_DEPTH]) begin
        skipped_symbols[c]++;
        if (!drops_allowed) begin
          fail($sformatf("carrier %0d symbol marked at word %0d was never sent", c, w));
        end
      end
      candidate_head[c]++;
    end
    if (!matched) begin
      fail($sformatf("burst of carrier %0d carries no complete symbol that was sent", c));
      burst_mark = -1;
    end else begin
      burst_mark = w;
      check_oldest_first(c, candidate_time[c][candidate_head[c] % QUEUE_DEPTH]);
      candidate_head[c]++;
    end
    k = burst_count[c];
    if (k < RECORD_DEPTH) begin
      record_start[c][k] = core_cycle;
      record_increment[c][k] = burst_increment;
      record_phase[c][k] = burst_phase;
      record_mark[c][k] = burst_mark;
      record_fill[c][k] = matched ? candidate_fill[c][(candidate_head[c] - 1) % QUEUE_DEPTH] : 1'b1;
      record_prefix_valid[c][k] = 0;
      record_pilot_valid[c][k] = 0;
      record_returned[c][k] = 0;
    end
    if (group_size == 0) begin
      group_first_cycle = core_cycle;
    end
    group_carrier[group_size % 4] = c;
    if (track_loops) begin
      schedule_burst_reads(c, k);
    end
  endtask

  // a symbol that completed two clk_adc cycles or more before this one must have gone first
  function automatic void check_oldest_first(int c, real completed);
    int slot;
    if (drops_allowed) begin
      return;
    end
    for (int other = 0; other < 4; other++) begin
      if (other == c || candidate_head[other] >= candidate_tail[other]) begin
        continue;
      end
      slot = candidate_head[other] % QUEUE_DEPTH;
      if (!candidate_optional[other][slot] && candidate_time[other][slot] < completed - 2.0 * adc_period) begin
        fail($sformatf("burst of carrier %0d went before an older symbol of carrier %0d (completed %0.1f ns earlier)", c,
                       other, completed - candidate_time[other][slot]));
      end
    end
  endfunction

  task automatic check_word();
    logic [23:0] expected_early;
    logic [23:0] expected_late;
    logic [31:0] phase;
    int          w;
    if (burst_mark < 0) begin
      return;
    end
    w = burst_mark + burst_word;
    phase = burst_phase + 32'(2 * burst_word) * burst_increment;
    expected_early = rotate_sample(stream[burst_carrier][2 * w], phase);
    expected_late = rotate_sample(stream[burst_carrier][2 * w + 1], phase + burst_increment);
    words_checked++;
    if (fft_data !== {expected_late, expected_early}) begin
      burst_mismatches++;
      if (burst_mismatches <= 3) begin
        fail($sformatf("carrier %0d burst %0d word %0d: fft_data %h, expected %h", burst_carrier,
                       burst_count[burst_carrier], burst_word, fft_data, {expected_late, expected_early}));
      end
    end
    burst_samples_real[2 * burst_word] = int'($signed(fft_data[11:0]));
    burst_samples_imag[2 * burst_word] = int'($signed(fft_data[23:12]));
    burst_samples_real[2 * burst_word + 1] = int'($signed(fft_data[35:24]));
    burst_samples_imag[2 * burst_word + 1] = int'($signed(fft_data[47:36]));
  endtask

  task automatic end_burst();
    int c;
    int k;
    int cycles;
    c = burst_carrier;
    k = burst_count[c];
    burst_active = 0;
    cycles = int'(core_cycle - burst_first_cycle) + 1;
    if (cycles > longest_burst) begin
      longest_burst = cycles;
    end
    phase_mark[c] = burst_phase + 32'(SYMBOL_LENGTH) * burst_increment;
    if (k < RECORD_DEPTH) begin
      record_end[c][k] = core_cycle;
    end
    fft_model_burst(c, k);
    if (track_loops) begin
      fork
        prefix_read(c, k, core_epoch, core_cycle + 3 * OFFSETS + 14 + 60);
      join_none
    end
    burst_count[c]++;
    bursts_total++;
    group_size++;
    if (group_size == 4) begin
      group_size = 0;
      frame_groups++;
      if (int'(core_cycle - group_first_cycle) + 1 > longest_frame) begin
        longest_frame = int'(core_cycle - group_first_cycle) + 1;
      end
      if (test_name == "workload" && (group_carrier[0] == group_carrier[1] || group_carrier[0] == group_carrier[2]
          || group_carrier[0] == group_carrier[3] || group_carrier[1] == group_carrier[2]
          || group_carrier[1] == group_carrier[3] || group_carrier[2] == group_carrier[3])) begin
        fail("a group of four queued bursts does not hold one burst of each carrier");
      end
    end
    if (check_corrections && k >= 2 && k < RECORD_DEPTH) begin
      check_correction(c, k - 2);
      check_rate_update(c, k - 2);
    end
  endtask

  // REGISTER PORT DRIVER
  bit  register_busy = 0;
  bit  register_hold = 0;            // only an urgent access may start
  int  acks_seen = 0;
  int  requests_raised = 0;
  longint request_ps = 0;            // time at which reg_req last rose
  longint request_core_ps = 0;       // clk_core edge at which that request can first enter the core

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit done, input bit urgent = 0,
                                 input bit immediate = 0);
    int waited;
    done = 0;
    value = '0;
    while (register_busy || register_hold && !urgent) begin
      @(posedge clk_reg);
    end
    register_busy = 1;
    waited = 0;
    while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (waited > 2000) begin
        fail("reg_ack never fell before a new request");
        register_busy = 0;
        return;
      end
    end
    if (!immediate) begin
      @(negedge clk_reg);
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = write ? data : random_next();
    reg_req = 1;
    request_ps = now_ps();
    requests_raised++;
    fork
      note_request_core_edge();
    join_none
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1) begin
        @(negedge clk_reg);
        reg_req = 0;
        register_busy = 0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for an access to 0x%03h", address));
      reg_req = 0;
      register_busy = 0;
      return;
    end
    value = reg_rdata;
    done = 1;
    @(negedge clk_reg);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1) begin
        break;
      end
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (reg_ack !== 1'b0 && rst_reg_n === 1'b1) begin
      fail($sformatf("reg_ack stayed high after an access to 0x%03h", address));
    end
    register_busy = 0;
  endtask

  // The bus side takes reg_req at the next clk_reg edge, and the core can see it from the first clk_core
  // edge strictly after that. A core edge in the same step samples the old level, as the flops do.
  task automatic note_request_core_edge();
    longint taken;
    @(posedge clk_reg);
    taken = now_ps();
    do begin
      @(posedge clk_core);
    end while (now_ps() <= taken);
    request_core_ps = now_ps();
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit done;
    for (int attempt = 0; attempt < 4; attempt++) begin
      register_access(0, address, '0, value, done);
      if (done) begin
        break;
      end
      wait (rst_reg_n === 1'b1);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          done;
    for (int attempt = 0; attempt < 4; attempt++) begin
      register_access(1, address, data, value, done);
      if (done) begin
        break;
      end
      wait (rst_reg_n === 1'b1);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  function automatic logic [11:0] carrier_address(int c, int offset);
    return 12'(32'h100 + 32 * c + offset);
  endfunction

  // The core clears its level at the third clk_core edge of a core reset, and the bus side may have
  // sampled it just before. reg_ack then rises two clk_reg edges later and, with this driver, falls two
  // more after that. One cycle more covers a reset that starts on a core edge.
  function automatic int reset_ack_cycles();
    return 4 + int'(4 * clock_ps(reg_period) / clock_ps(core_period));
  endfunction

  // Core resets are swept over 48 core cycles of a transfer, or over 12 clk_reg cycles where those are
  // longer, so that the sweep passes the acknowledge at any ratio.
  function automatic int transfer_cycles();
    longint cycles;
    cycles = (12 * clock_ps(reg_period) + clock_ps(core_period) - 1) / clock_ps(core_period);
    return (cycles > 48) ? int'(cycles) : 48;
  endfunction

  // handshake rules seen from the bus
  logic reg_ack_last = 0;
  logic [31:0] reg_rdata_held;
  int   reg_reset_cycles = 0;
  int   reg_core_reset_cycles = 0;      // clk_reg cycles since rst_core_n was last low
  bit   shift_mode = 0;                 // from entering shift until the resets after it

  always @(posedge clk_reg) begin
    if (rst_core_n !== 1'b1) begin
      reg_core_reset_cycles = 0;
    end else if (reg_core_reset_cycles < 1000) begin
      reg_core_reset_cycles++;
    end
    if (rst_core_n !== 1'b1 && core_reset_cycles > reset_ack_cycles() && reg_ack === 1'b1) begin
      fail("reg_ack high while rst_core_n is asserted");
    end
    if (rst_reg_n !== 1'b1) begin
      reg_reset_cycles++;
      if (reg_reset_cycles > 6 && reg_ack === 1'b1) begin
        fail("reg_ack high while rst_reg_n is asserted");
      end
    end else if (!shift_mode) begin
      reg_reset_cycles = 0;
      if (reg_ack === 1'b1 && reg_ack_last !== 1'b1) begin
        acks_seen++;
        if (reg_req !== 1'b1) begin
          fail("reg_ack rose without a request");
        end
        reg_rdata_held = reg_rdata;
      end
      if (reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_write === 1'b0 && reg_req === 1'b1
          && reg_rdata !== reg_rdata_held) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack === 1'b0 && reg_ack_last === 1'b1 && reg_req === 1'b1 && reg_core_reset_cycles > 12) begin
        fail("reg_ack fell before reg_req");
      end
    end
    reg_ack_last = reg_ack;
  end

  // SCHEDULED REGISTER READS AROUND BURSTS
  task automatic schedule_burst_reads(int c, int k);
    increment_pending[c] = 1;
    fork
      increment_read(c, k, core_epoch, core_cycle);
    join_none
  endtask

  // corrections of burst k-1 land once burst k has started and the pilots of k-1 are back
  task automatic increment_read(int c, int k, int epoch, longint start);
    logic [31:0] value;
    wait_core_cycle(start + 100);
    while (k > 0 && k <= RECORD_DEPTH && record_returned[c][k - 1] == 0 && core_cycle < start + 1800
           && epoch == core_epoch) begin
      @(posedge clk_core);
    end
    if (k > 0 && k <= RECORD_DEPTH && record_returned[c][k - 1] != 0) begin
      wait_core_cycle(record_returned[c][k - 1] + 100);
    end
    register_read(carrier_address(c, INCREMENT_OFFSET), value);
    if (epoch != core_epoch) begin
      return;
    end
    if (!(burst_count[c] == k && burst_active && burst_carrier == c)
        && !(burst_count[c] == k + 1 && !(burst_active && burst_carrier == c))) begin
      fail($sformatf("bench: INCREMENT of carrier %0d read after its next burst started", c));
    end
    increment_next[c] = value;
    increment_pending[c] = 0;
  endtask

  // the prefix result of a burst is ready 3N+14 cycles after its last word
  task automatic prefix_read(int c, int k, int epoch, longint at);
    logic [31:0] value;
    wait_core_cycle(at);
    register_read(carrier_address(c, PREFIX_OFFSET), value);
    if (epoch != core_epoch || k >= RECORD_DEPTH) begin
      return;
    end
    if (burst_count[c] > k + 1 && record_end[c][k + 1] + 3 * OFFSETS + 14 < core_cycle) begin
      fail($sformatf("bench: PREFIX of carrier %0d burst %0d read after the next result", c, k));
    end
    record_prefix[c][k] = value;
    record_prefix_valid[c][k] = 1;
    if (check_prefix_model) begin
      check_prefix(c, k, value);
    end
  endtask

  task automatic pilot_read(int c, int k, int epoch, longint last_pilot);
    logic [31:0] value;
    string       reason;
    wait_core_cycle(last_pilot + 150);
    register_read(carrier_address(c, PILOT_OFFSET), value);
    if (epoch != core_epoch || k >= RECORD_DEPTH) begin
      return;
    end
    record_pilot[c][k] = value;
    record_pilot_valid[c][k] = 1;
    record_last_pilot[c][k] = last_pilot;
    if (verbose) begin
      $display("%0.3f carrier %0d burst %0d: last pilot at cycle %0d, PILOT %h", $realtime, c, k, last_pilot, value);
    end
    if (!record_measured[c][k] && value !== pilot_last_read[c]) begin
      reason = record_stale[c][k] ? "no pilots stored since rst_core_n" : "fill-only";
      fail($sformatf("carrier %0d burst %0d gives no pilot measurement (%s), yet PILOT changed from %h to %h", c, k,
                     reason, pilot_last_read[c], value));
    end
    pilot_last_read[c] = value;
    if (record_angles_valid[c][k]) begin
      pilots_checked++;
      if (!angle_close(record_cpe_angle[c][k], value[15:0], ANGLE_TOLERANCE)
          || !angle_close(record_drift_angle[c][k], value[31:16], ANGLE_TOLERANCE)) begin
        fail($sformatf("carrier %0d burst %0d: PILOT %h, reference CPE angle %0d and drift angle %0d", c, k, value,
                       record_cpe_angle[c][k], record_drift_angle[c][k]));
      end
    end
  endtask

  // CONTROL AS THE LOOPS TOOK IT
  // A write lands in the core between its request and its acknowledge, so an estimate taken within
  // TIMING_SLACK cycles of that span has no known enable, and its checks are skipped.
  localparam int CONTROL_DEPTH = 16;
  longint     control_request [CONTROL_DEPTH];
  longint     control_ack [CONTROL_DEPTH];
  logic [2:0] control_written [CONTROL_DEPTH];
  int         control_writes = 0;            // since the last core reset
  int         control_unknown = 0;

  task automatic write_control(logic [31:0] value);
    longint request;
    request = core_cycle;
    register_write(ADDRESS_CONTROL, value);
    if (control_writes == CONTROL_DEPTH) begin
      fail("bench: too many CONTROL writes since the last core reset");
      return;
    end
    control_request[control_writes] = request;
    control_ack[control_writes] = core_cycle;
    control_written[control_writes] = value[2:0];
    control_writes++;
  endtask

  // The write runs beside the first words, so that the stream starts as it did with the loops on at
  // reset, and it lands long before the first estimate.
  task automatic enable_loops();
    fork
      write_control(32'h7);
    join_none
  endtask

  // loop enables from cycle first to cycle last, with bit 3 set if a write may have landed between
  function automatic logic [3:0] control_over(longint first, longint last);
    logic [2:0] enables;
    enables = CONTROL_RESET[2:0];
    for (int i = 0; i < control_writes; i++) begin
      if (last < control_request[i] - TIMING_SLACK) begin
        break;
      end
      if (first <= control_ack[i] + TIMING_SLACK) begin
        return {1'b1, enables};
      end
      enables = control_written[i];
    end
    return {1'b0, enables};
  endfunction

  function automatic logic [3:0] prefix_control(int c, int k);
    return control_over(record_end[c][k] + 3 * OFFSETS + 14, record_end[c][k] + 3 * OFFSETS + 14);
  endfunction

  function automatic logic [3:0] pilot_control(int c, int k);
    return control_over(record_returned[c][k], record_returned[c][k] + PILOT_TO_DRIFT);
  endfunction

  // LOOP CORRECTION REFERENCE
  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit prefix_in_range(int c, int k);
    if (k < 0 || !record_prefix_valid[c][k]) begin
      return 0;
    end
    return record_prefix[c][k][16] && magnitude(signed16(record_prefix[c][k][15:0])) < 26214;
  endfunction

  function automatic longint expected_correction(int c, int k, bit prefix_enable, bit pilot_enable);
    longint prefix_term;
    longint pilot_term;
    prefix_term = 0;
    pilot_term = 0;
    if (prefix_enable && record_prefix[c][k][16]) begin
      prefix_term = longint'(gains_value[7:0]) * (signed16(record_prefix[c][k][15:0]) * 64);
    end
    if (pilot_enable && record_measured[c][k] && prefix_in_range(c, k) && prefix_in_range(c, k - 1)) begin
      pilot_term = longint'(gains_value[15:8]) * (signed16(record_pilot[c][k][15:0]) * 57);
    end
    return (prefix_term + pilot_term) >>> 8;
  endfunction

  function automatic string stale_note(int c, int k);
    if (record_stale[c][k]) begin
      return ", no pilots stored since rst_core_n";
    end
    return "";
  endfunction

  // burst k+2 must use exactly the corrections of burst k on top of those that burst k+1 used
  function automatic void check_correction(int c, int k);
    logic [31:0] expected;
    logic [3:0]  prefix_enables;
    logic [3:0]  pilot_enables;
    prefix_enables = prefix_control(c, k);
    pilot_enables = pilot_control(c, k);
    if (!record_prefix_valid[c][k] || (!record_pilot_valid[c][k] && record_measured[c][k] && pilot_enables[1])) begin
      fail($sformatf("bench: estimates of carrier %0d burst %0d were not read in time", c, k));
      return;
    end
    if (prefix_enables[3] || (record_measured[c][k] && pilot_enables[3])) begin
      control_unknown++;
      return;
    end
    expected = record_increment[c][k + 1] - 32'(expected_correction(c, k, prefix_enables[0], pilot_enables[1]));
    corrections_checked++;
    if (verbose) begin
      $display("carrier %0d burst %0d: INCREMENT %0d, prefix %h, pilot cpe %0d drift %0d (reference %0d %0d), fill %0d measured %0d stale %0d",
               c, k, $signed(record_increment[c][k]), record_prefix[c][k], signed16(record_pilot[c][k][15:0]),
               signed16(record_pilot[c][k][31:16]), record_cpe_angle[c][k], record_drift_angle[c][k], record_fill[c][k],
               record_measured[c][k], record_stale[c][k]);
    end
    if (record_increment[c][k + 2] !== expected) begin
      fail($sformatf("carrier %0d burst %0d used INCREMENT %0d, expected %0d (burst %0d %0d, prefix %h, pilot %h, fill %0d%s)",
                     c, k + 2, $signed(record_increment[c][k + 2]), $signed(expected), k + 1,
                     $signed(record_increment[c][k + 1]), record_prefix[c][k], record_pilot[c][k], record_fill[c][k],
                     stale_note(c, k)));
    end
  endfunction

  // RATE WORD MONITOR
  longint rate_change_cycle [CHANGE_DEPTH];
  logic [23:0] rate_change_value [CHANGE_DEPTH];
  int     rate_changes = 0;
  int     rate_strobes = 0;
  logic [23:0] rate_last = '0;
  int     core_reset_cycles = 0;
  int     strobes_after_release = 0;
  bit     watch_release = 0;
  bit     monitors_on = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_reset_cycles++;
      if (core_reset_cycles > 6) begin
        if (fft_valid === 1'b1) begin
          fail("fft_valid high while rst_core_n is asserted");
        end
        if (rate_strobe === 1'b1) begin
          fail("rate_strobe high while rst_core_n is asserted");
        end
      end
    end else begin
      core_reset_cycles = 0;
    end
    if (rate_strobe === 1'b1) begin
      rate_strobes++;
      if (watch_release) begin
        strobes_after_release++;
        if (rate_word !== 24'd0) begin
          fail($sformatf("rate_strobe after rst_core_n carries rate_word %h", rate_word));
        end
      end
    end
    if (rate_word !== rate_last && monitors_on) begin
      if (rate_strobe !== 1'b1 && rst_core_n === 1'b1 && core_reset_cycles == 0) begin
        fail("rate_word changed without rate_strobe");
      end
      if (verbose) begin
        $display("%0.3f rate_word %0d (cycle %0d)", $realtime, $signed(rate_word), core_cycle);
      end
      if (rate_changes < CHANGE_DEPTH) begin
        rate_change_cycle[rate_changes] = core_cycle;
        rate_change_value[rate_changes] = rate_word;
        rate_changes++;
      end
    end
    rate_last = rate_word;
  end

  // after the core reset ends, exactly one strobe with the reset rate word
  task automatic check_release_strobe();
    strobes_after_release = 0;
    watch_release = 1;
    wait_core_cycles(12);
    watch_release = 0;
    if (strobes_after_release != 1) begin
      fail($sformatf("%0d rate_strobe pulses after rst_core_n ended, expected one", strobes_after_release));
    end
  endtask

  function automatic logic [23:0] rate_at(longint cycle);
    logic [23:0] value;
    value = 24'd0;
    for (int i = 0; i < rate_changes; i++) begin
      if (rate_change_cycle[i] < cycle) begin
        value = rate_change_value[i];
      end
    end
    return value;
  endfunction

  // SETTLED_BURSTS prefix estimates in a row within 0.05 spacing, the last of them from burst last
  function automatic bit run_settled(int c, int last);
    if (last < SETTLED_BURSTS - 1) begin
      return 0;
    end
    for (int j = last - SETTLED_BURSTS + 1; j <= last; j++) begin
      if (!record_prefix_valid[c][j] || !record_prefix[c][j][16]
          || magnitude(signed16(record_prefix[c][j][15:0])) >= SETTLED_LIMIT) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The drift of burst k counts once the prefix estimates ready before its angle were settled. With a
  // long round trip the next burst's estimate can be ready within cycles of the angle, so 2 means either.
  function automatic int rate_settled(int c, int k);
    longint angle_cycle;
    longint ready_cycle;
    int     early;
    int     late;
    bit     early_settled;
    bit     late_settled;
    angle_cycle = record_last_pilot[c][k] + PILOT_TO_DRIFT;
    early = k;
    late = k;
    for (int j = k + 1; j < burst_count[c] && j < RECORD_DEPTH; j++) begin
      ready_cycle = record_end[c][j] + 3 * OFFSETS + 14;
      if (ready_cycle <= angle_cycle - TIMING_SLACK) begin
        early = j;
      end
      if (ready_cycle <= angle_cycle + TIMING_SLACK) begin
        late = j;
      end
    end
    early_settled = run_settled(c, early);
    late_settled = run_settled(c, late);
    if (early_settled != late_settled) begin
      return 2;
    end
    return int'(early_settled);
  endfunction

  int settle_races = 0;

  function automatic void check_rate_update(int c, int k);
    longint      delta;
    longint      sum;
    logic [23:0] rate_before;
    logic [23:0] expected;
    int          found;
    logic [23:0] seen;
    longint      from;
    int          settled;
    logic [3:0]  enables;
    from = record_last_pilot[c][k];
    enables = control_over(from, from + PILOT_TO_DRIFT);
    if (record_measured[c][k] && enables[3]) begin
      return;
    end
    rate_before = rate_at(from);
    delta = 0;
    settled = rate_settled(c, k);
    if (enables[2] && record_measured[c][k] && settled != 0) begin
      delta = (longint'(gains_value[23:16]) * (signed16(record_pilot[c][k][31:16]) * 14564)) >>> 10;
    end
    sum = longint'($signed(rate_before)) + delta;
    expected = 24'(saturate(sum, 24));
    found = 0;
    seen = rate_before;
    for (int i = 0; i < rate_changes; i++) begin
      if (rate_change_cycle[i] >= from && rate_change_cycle[i] < from + 300) begin
        found++;
        seen = rate_change_value[i];
      end
    end
    rate_updates_checked++;
    if (settled == 2) begin
      settle_races++;
      if (found == 0) begin
        expected = rate_before;
      end
    end
    if (expected == rate_before) begin
      if (found != 0) begin
        fail($sformatf("rate_word moved after carrier %0d burst %0d without a measurement", c, k));
      end
    end else if (found != 1 || seen !== expected) begin
      fail($sformatf("rate_word after carrier %0d burst %0d is %0d (%0d changes), expected %0d from drift angle %0d",
                     c, k, $signed(seen), found, $signed(expected), signed16(record_pilot[c][k][31:16])));
    end
  endfunction

  // PREFIX REFERENCE
  function automatic void check_prefix(int c, int k, logic [31:0] value);
    logic [23:0] rotated [-OFFSETS / 2:SYMBOL_LENGTH + OFFSETS / 2 - 1];
    bit          present [-OFFSETS / 2:SYMBOL_LENGTH + OFFSETS / 2 - 1];
    int          mark;
    longint      cr;
    longint      ci;
    longint      energy;
    longint      a;
    longint      b;
    longint      h;
    longint      metric;
    longint      best_metric;
    int          best;
    bit          valid;
    longint      best_real;
    longint      best_imag;
    longint      xr;
    longint      xi;
    longint      yr;
    longint      yi;
    real         angle;
    longint      reported_angle;
    longint      model_angle;
    mark = record_mark[c][k];
    if (mark < OFFSETS / 4) begin
      return;
    end
    for (int n = -OFFSETS / 2; n < SYMBOL_LENGTH + OFFSETS / 2; n++) begin
      rotated[n] = rotate_sample(stream[c][2 * mark + n], record_phase[c][k] + 32'(n) * record_increment[c][k]);
    end
    // a word around the symbol counts only if no gap lies between it and the symbol
    for (int n = -OFFSETS / 2; n < 0; n++) begin
      present[n] = received[c][mark + (n - 1) / 2];
      for (int w = mark + (n - 1) / 2 + 1; w <= mark; w++) begin
        present[n] = present[n] && !received_gap[c][w];
      end
    end
    for (int n = 0; n < SYMBOL_LENGTH; n++) begin
      present[n] = 1;
    end
    for (int n = SYMBOL_LENGTH; n < SYMBOL_LENGTH + OFFSETS / 2; n++) begin
      present[n] = received[c][mark + n / 2];
      for (int w = mark + SYMBOL_WORDS; w <= mark + n / 2; w++) begin
        present[n] = present[n] && !received_gap[c][w];
      end
    end
    best = 99;
    best_metric = 0;
    best_real = 0;
    best_imag = 0;
    for (int d = -OFFSETS / 2; d < OFFSETS / 2; d++) begin
      cr = 0;
      ci = 0;
      energy = 0;
      valid = 1;
      for (int n = d; n < d + PREFIX_LENGTH; n++) begin
        valid = valid && present[n] && present[n + FFT_SIZE];
        xr = longint'($signed(rotated[n][11:0]));
        xi = longint'($signed(rotated[n][23:12]));
        yr = longint'($signed(rotated[n + FFT_SIZE][11:0]));
        yi = longint'($signed(rotated[n + FFT_SIZE][23:12]));
        cr += yr * xr + yi * xi;
        ci += yi * xr - yr * xi;
        energy += xr * xr + xi * xi + yr * yr + yi * yi;
      end
      a = cr >>> 6;
      b = ci >>> 6;
      h = energy >> 8;
      metric = a * a + b * b;

      // |C| reaches E/2 only where both windows hold the same samples, so the offsets rank by M - 4h^2
      if (valid && metric >= h * h && (best == 99 || metric - 4 * h * h > best_metric)) begin
        best_metric = metric - 4 * h * h;
        best = d;
        best_real = cr;
        best_imag = ci;
      end
    end
    prefix_checked++;
    prefix_compared[c]++;
    if (verbose) begin
      $display("carrier %0d burst %0d: PREFIX %h, reference peak %0d, injected offset %0d", c, k, value, best,
               sample_offset_at(c, mark));
    end
    if (best == sample_offset_at(c, mark)) begin
      prefix_at_offset[c]++;
    end else if (test_name == "timing" && best != 99
                 && (best < sample_offset_at(c, mark) - 1 || best > sample_offset_at(c, mark) + 1)) begin
      fail($sformatf("carrier %0d burst %0d: the reference peak at offset %0d is more than one sample from the injected %0d",
                     c, k, best, sample_offset_at(c, mark)));
    end
    if (best == 99) begin
      if (value[16] !== 1'b0) begin
        fail($sformatf("carrier %0d burst %0d: PREFIX %h reports a peak, the reference finds none", c, k, value));
      end
      return;
    end
    if (value[16] !== 1'b1 || $signed(value[28:24]) != best) begin
      fail($sformatf("carrier %0d burst %0d: PREFIX %h, reference peak at offset %0d", c, k, value, best));
      return;
    end
    angle = $atan2(real'(best_imag), real'(best_real));
    model_angle = longint'(round_away(angle * 32768.0 / PI));
    reported_angle = signed16(value[15:0]);
    if (!angle_close(int'(model_angle), value[15:0], ANGLE_TOLERANCE)) begin
      fail($sformatf("carrier %0d burst %0d: prefix angle %0d, reference %0d", c, k, reported_angle, model_angle));
    end
  endfunction

  int offset_switch_word [4];
  int offset_after_switch [4];

  function automatic int sample_offset_at(int c, int mark);
    if (offset_switch_word[c] > 0 && mark >= offset_switch_word[c]) begin
      return offset_after_switch[c];
    end
    return sample_offset[c];
  endfunction

  // PILOT REFERENCE
  int     store_p_real [4][128];
  int     store_p_imag [4][128];
  int     store_s_real [4][128];
  int     store_s_imag [4][128];
  bit     store_primed [4];
  bit     store_written [4];           // a symbol's pilots were stored since the last core reset
  longint bins_open_cycle = 0;             // bins are taken from this cycle on
  bit     record_measured [4][RECORD_DEPTH];
  bit     record_stale [4][RECORD_DEPTH];
  int     record_cpe_angle [4][RECORD_DEPTH];
  int     record_drift_angle [4][RECORD_DEPTH];
  bit     record_angles_valid [4][RECORD_DEPTH];
  int     pilots_checked = 0;
  int     cut_fills = 0;
  int     stale_measurements = 0;
  logic [31:0] pilot_last_read [4];

  function automatic int wrap24(longint value);
    longint wrapped = value & 64'hFF_FFFF;
    if (wrapped >= 64'h80_0000) begin
      wrapped -= 64'h100_0000;
    end
    return int'(wrapped);
  endfunction

  function automatic int angle_of(longint real_part, longint imag_part);
    return round_away($atan2(real'(imag_part), real'(real_part)) * 32768.0 / PI);
  endfunction

  // one symbol's pilots, as the pilot correlator should take them when bin 0 arrives at cycle
  function automatic void pilot_model(int slot, longint cycle);
    int     c;
    int     k;
    int     shift;
    longint pr;
    longint pi;
    longint qr;
    longint qi;
    longint cr;
    longint ci;
    int     c16r [128];
    int     c16i [128];
    longint cpe_real;
    longint cpe_imag;
    longint drift_real;
    longint drift_imag;
    longint difference;
    int     q;
    int     p;
    c = return_carrier[slot];
    k = return_sequence[slot];
    if (return_epoch[slot] != core_epoch || k >= RECORD_DEPTH) begin
      return;
    end
    record_measured[c][k] = 0;
    record_stale[c][k] = 0;
    record_angles_valid[c][k] = 0;
    if (cycle < bins_open_cycle + 8) begin
      if (cycle > bins_open_cycle - 8) begin
        fail($sformatf("bench: bins of carrier %0d burst %0d start too close to the end of the discard window", c, k));
      end
      return;
    end
    shift = int'(gains_value[27:24]);

    // the burst queue was full when this burst was sent, so the carrier has nothing outstanding
    if (return_lost[slot]) begin
      return;
    end

    // a symbol cut short gives nothing, and the next one only fills the store
    if (return_cut[slot] != 0) begin
      cut_follows[c] = 1;
      return;
    end
    if (cut_follows[c]) begin
      cut_follows[c] = 0;
      cut_fills++;
      for (q = 0; q < 128; q++) begin
        store_p_real[c][q] = int'($signed(return_bins[slot][8 * q][15:0]));
        store_p_imag[c][q] = int'($signed(return_bins[slot][8 * q][31:16]));
        store_s_real[c][q] = 0;
        store_s_imag[c][q] = 0;
      end
      store_primed[c] = 0;
      return;
    end
    if (record_fill[c][k] || !store_written[c]) begin
      record_stale[c][k] = !record_fill[c][k];
      if (record_stale[c][k]) begin
        stale_measurements++;
        if (verbose) begin
          $display("carrier %0d burst %0d: no pilots stored since the core reset, so no measurement is expected", c, k);
        end
      end
      if (c == craft_carrier && craft_stage <= 1) begin
        craft_reference(slot);
        craft_stage = 1;
      end
      for (q = 0; q < 128; q++) begin
        store_p_real[c][q] = int'($signed(return_bins[slot][8 * q][15:0]));
        store_p_imag[c][q] = int'($signed(return_bins[slot][8 * q][31:16]));
        store_s_real[c][q] = 0;
        store_s_imag[c][q] = 0;
      end
      store_primed[c] = 0;
      store_written[c] = 1;
      return;
    end
    if (c == craft_carrier && craft_stage == 1 && !store_primed[c]) begin
      craft_boundary(slot);
      craft_stage = 2;
    end
    cpe_real = 0;
    cpe_imag = 0;
    for (q = 0; q < 128; q++) begin
      pr = longint'($signed(return_bins[slot][8 * q][15:0]));
      pi = longint'($signed(return_bins[slot][8 * q][31:16]));
      qr = store_p_real[c][q];
      qi = store_p_imag[c][q];
      cr = pr * qr + pi * qi;
      ci = pi * qr - pr * qi;
      c16r[q] = saturate(cr >>> 15, 16);
      c16i[q] = saturate(ci >>> 15, 16);
      cpe_real += c16r[q];
      cpe_imag += c16i[q];
      store_p_real[c][q] = int'(pr);
      store_p_imag[c][q] = int'(pi);
      if (!store_primed[c]) begin
        store_s_real[c][q] = c16r[q];
        store_s_imag[c][q] = c16i[q];
      end else begin
        difference = longint'(c16r[q]) - store_s_real[c][q];
        store_s_real[c][q] = saturate(store_s_real[c][q] + (difference >>> shift), 16);
        difference = longint'(c16i[q]) - store_s_imag[c][q];
        store_s_imag[c][q] = saturate(store_s_imag[c][q] + (difference >>> shift), 16);
      end
    end
    store_primed[c] = 1;
    drift_real = 0;
    drift_imag = 0;
    for (q = 0; q < 128; q++) begin
      if (q == 64) begin
        continue;
      end
      p = (q == 0) ? 127 : q - 1;
      drift_real += (longint'(store_s_real[c][q]) * store_s_real[c][p] + longint'(store_s_imag[c][q]) * store_s_imag[c][p]
                     + DRIFT_ROUNDING) >>> 15;
      drift_imag += (longint'(store_s_imag[c][q]) * store_s_real[c][p] - longint'(store_s_real[c][q]) * store_s_imag[c][p]
                     + DRIFT_ROUNDING) >>> 15;
    end
    record_measured[c][k] = 1;
    cpe_real = wrap24(cpe_real);
    cpe_imag = wrap24(cpe_imag);
    drift_real = wrap24(drift_real);
    drift_imag = wrap24(drift_imag);
    if (magnitude(cpe_real) + magnitude(cpe_imag) > 256 && magnitude(drift_real) + magnitude(drift_imag) > 256) begin
      record_cpe_angle[c][k] = angle_of(cpe_real, cpe_imag);
      record_drift_angle[c][k] = angle_of(drift_real, drift_imag);
      record_angles_valid[c][k] = 1;
    end
  endfunction

  // CRAFTED PILOTS
  // Pilots of (16384, 0) followed by pilots 2S make the first measured correlations exactly S. Pilots
  // 0 to 63 hold one real value, and 64 to 127 turn by a quarter turn per pilot with magnitudes 256 and
  // 448. Each drift term of the upper half is then exactly 3.5 before rounding, so the drift angle
  // shows any error in the low bits of the drift products.
  int craft_carrier = -1;
  int craft_stage = 0;

  function automatic void craft_reference(int slot);
    for (int q = 0; q < 128; q++) begin
      return_bins[slot][8 * q] = {16'd0, 16'd16384};
    end
  endfunction

  function automatic void craft_boundary(int slot);
    int magnitude_q;
    int s_real;
    int s_imag;
    for (int q = 0; q < 128; q++) begin
      if (q < 64) begin
        s_real = 362;
        s_imag = 0;
      end else begin
        magnitude_q = (q % 2 == 0) ? 256 : 448;
        case ((q - 64) % 4)
          0: begin s_real = magnitude_q;  s_imag = 0;            end
          1: begin s_real = 0;            s_imag = magnitude_q;  end
          2: begin s_real = -magnitude_q; s_imag = 0;            end
          default: begin s_real = 0;      s_imag = -magnitude_q; end
        endcase
      end
      return_bins[slot][8 * q] = {16'(2 * s_imag), 16'(2 * s_real)};
    end
  endfunction

  function automatic bit angle_close(int reference, logic [15:0] reported, int tolerance);
    int difference;
    difference = (reference - int'(signed16(reported))) & 16'hFFFF;
    return difference <= tolerance || difference >= 65536 - tolerance;
  endfunction

  // FFT MODEL
  int          return_carrier [RETURN_DEPTH];
  int          return_sequence [RETURN_DEPTH];
  int          return_epoch [RETURN_DEPTH];
  longint      return_start [RETURN_DEPTH];
  logic [31:0] return_bins [RETURN_DEPTH][FFT_SIZE];
  int          return_head = 0;
  int          return_tail = 0;
  int          return_pair = 0;
  longint      return_last_end = 0;
  longint      last_return_cycle = 0;
  int          return_cut [RETURN_DEPTH];     // pairs sent before the next symbol's bin 0, or 0 for all
  int          cut_mark [4];                  // mark word of the burst whose bins are cut short
  int          cut_burst [4];                 // that burst, once sent, else -1
  bit          cut_follows [4];               // the carrier's next symbol is handled as fill-only
  bit          bins_held = 0;                 // the FFT holds back every bin
  bit          return_lost [RETURN_DEPTH];    // pushed into a full burst queue, so its bins are discarded
  int          lost_returns = 0;

  // bursts of a carrier whose bins have not come back, which is the burst queue while bins are held
  function automatic int bursts_waiting(int c);
    int count;
    count = 0;
    for (int i = return_head; i < return_tail; i++) begin
      if (return_carrier[i % RETURN_DEPTH] == c && return_epoch[i % RETURN_DEPTH] == core_epoch
          && !return_lost[i % RETURN_DEPTH]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void fft_model_burst(int c, int k);
    int     slot;
    longint start;
    int     bin_real;
    int     bin_imag;
    if (return_tail - return_head >= RETURN_DEPTH) begin
      fail("bench: FFT model return queue overflowed");
      return;
    end
    for (int n = 0; n < FFT_SIZE; n++) begin
      fft_real[n] = real'(burst_samples_real[n + PREFIX_LENGTH]);
      fft_imag[n] = real'(burst_samples_imag[n + PREFIX_LENGTH]);
    end
    run_fft(0);
    slot = return_tail % RETURN_DEPTH;
    for (int n = 0; n < FFT_SIZE; n++) begin
      bin_real = saturate(longint'(round_away(fft_real[n])), 16);
      bin_imag = saturate(longint'(round_away(fft_imag[n])), 16);
      return_bins[slot][n] = {bin_imag[15:0], bin_real[15:0]};
    end
    if (round_trip == 0) begin
      start = core_cycle + 16;
    end else begin
      start = burst_first_cycle + round_trip - 508;
      if (start < core_cycle + 16) begin
        start = core_cycle + 16;
      end
    end
    if (start <= return_last_end) begin
      start = return_last_end + 1;
    end
    return_last_end = start + 511;
    return_carrier[slot] = c;
    return_sequence[slot] = k;
    return_cut[slot] = (k < RECORD_DEPTH && record_mark[c][k] == cut_mark[c]) ? CUT_PAIRS : 0;
    if (return_cut[slot] != 0) begin
      cut_burst[c] = k;
    end
    return_epoch[slot] = core_epoch;
    return_start[slot] = start;
    return_lost[slot] = bins_held && bursts_waiting(c) >= 4;
    if (return_lost[slot]) begin
      lost_returns++;
    end
    return_tail++;
  endfunction

  always @(negedge clk_core) begin
    fft_ready_step();
    bin_step();
  end

  task automatic fft_ready_step();
    if (ready_hold) begin
      fft_ready = 0;
    end else if (ready_percent >= 100) begin
      fft_ready = 1;
    end else begin
      fft_ready = (random_next() % 100) < ready_percent;
    end
  endtask

  task automatic bin_step();
    int     slot;
    int     c;
    int     k;
    longint last_pilot;
    bin_valid = 0;
    bin_data = {random_next(), random_next()};
    bin_index = 10'(random_next());
    bin_carrier = 2'(random_next());
    if (return_head == return_tail || bins_held) begin
      return;
    end
    slot = return_head % RETURN_DEPTH;
    if (core_cycle < return_start[slot]) begin
      return;
    end
    if (bin_gaps && random_next() % 4 == 0) begin
      return_last_end++;
      return;
    end

    // Where the first bins fall against the end of the discard window depends on the clock ratio. A
    // bin 0 within eight cycles of that end may be taken or not, so it waits until it surely counts.
    if (return_pair == 0 && core_cycle + 1 > bins_open_cycle - 8 && core_cycle + 1 < bins_open_cycle + 8) begin
      return_last_end++;
      return;
    end
    if (return_pair == 0) begin
      pilot_model(slot, core_cycle + 1);
    end
    bin_valid = 1;
    bin_index = 10'(2 * return_pair);
    bin_carrier = 2'(return_carrier[slot]);
    bin_data = {return_bins[slot][2 * return_pair + 1], return_bins[slot][2 * return_pair]};
    if (return_cut[slot] != 0 && return_pair == return_cut[slot] - 1) begin
      return_pair = 0;
      return_head++;
      return;
    end
    if (return_pair == 508) begin
      c = return_carrier[slot];
      k = return_sequence[slot];
      last_pilot = core_cycle + 1;
      last_return_cycle = last_pilot;
      if (return_epoch[slot] == core_epoch && k < RECORD_DEPTH) begin
        record_returned[c][k] = last_pilot;
      end
      if (round_trip != 0 && return_epoch[slot] == core_epoch && k < RECORD_DEPTH
          && last_pilot - record_start[c][k] > round_trip + 1 && !bin_gaps && ready_percent >= 100) begin
        fail("bench: FFT model returned a last pilot late");
      end
      if (track_loops && return_epoch[slot] == core_epoch) begin
        fork
          pilot_read(c, k, core_epoch, last_pilot);
        join_none
      end
    end
    return_pair++;
    if (return_pair == FFT_SIZE / 2) begin
      return_pair = 0;
      return_head++;
    end
  endtask

  // RESETS
  bit     release_access = 0;              // start a register read in the first clk_reg cycle after a reset

  task automatic core_reset(real length);
    rst_core_n = 0;
    core_epoch++;
    model_blind = 1;
    if (burst_active) begin
      burst_cut_allowed = 1;
    end
    for (int c = 0; c < 4; c++) begin
      framing_reset(c);
      phase_mark[c] = '0;
      increment_next[c] = '0;
      increment_pending[c] = 0;
      burst_count[c] = 0;
      skipped_symbols[c] = 0;
      drops_cleared[c] = 0;
    end
    group_size = 0;
    control_writes = 0;
    gains_value = GAINS_RESET;
    #(length);
    rst_core_n = 1;
    bins_open_cycle = core_cycle + 4096;
    for (int c = 0; c < 4; c++) begin
      store_primed[c] = 0;
      store_written[c] = 0;
      pilot_last_read[c] = '0;
    end
    fork
      check_release_strobe();
      unblind_after(4);
    join_none
    if (release_access) begin
      first_cycle_read(ADDRESS_CONTROL, CONTROL_RESET, "read in the first cycle after rst_core_n");
    end
  endtask

  task automatic adc_reset(real length);
    rst_adc_n = 0;
    mark_recent_optional(4);
    model_blind = 1;
    #(length);
    rst_adc_n = 1;
    fork
      unblind_after(8);
    join_none
  endtask

  task automatic unblind_after(int adc_cycles);
    repeat (adc_cycles) @(negedge clk_adc);
    if (rst_core_n === 1'b1 && rst_adc_n === 1'b1) begin
      model_blind = 0;
    end
  endtask

  task automatic first_cycle_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          done;
    fork
      begin
        if (register_busy) begin
          fail($sformatf("bench: the register port was busy when %s was due", what));
        end
        register_access(0, address, '0, value, done, 1);
        register_hold = 0;
        if (!done || value !== expected) begin
          fail($sformatf("%s: 0x%03h reads %h (done %0d), expected %h", what, address, value, done, expected));
        end
      end
    join_none
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns = 200000.0;
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // RUN SET-UP
  task automatic start_defaults();
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < STREAM_WORDS; w++) begin
        received[c][w] = 0;
        received_gap[c][w] = 0;
        mark_plan[c][w] = 0;
        gap_plan[c][w] = 0;
      end
      for (int k = 0; k < RECORD_DEPTH; k++) begin
        record_prefix_valid[c][k] = 0;
        record_pilot_valid[c][k] = 0;
        record_measured[c][k] = 0;
        record_stale[c][k] = 0;
        record_angles_valid[c][k] = 0;
        record_fill[c][k] = 1;
      end
      burst_count[c] = 0;
      increment_pending[c] = 0;
      prefix_at_offset[c] = 0;
      prefix_compared[c] = 0;
      pilot_last_read[c] = '0;
      store_primed[c] = 0;
      store_written[c] = 0;
      last_complete_word[c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      frequency_offset[c] = 0.0;
      amplitude[c] = AMPLITUDE;
      sample_offset[c] = 0;
      first_mark[c] = 4;
      carrier_on[c] = 1;
      generated_samples[c] = 0;
      generated_symbols[c] = 0;
      timing_drift[c] = 0.0;
      word_position[c] = 0;
      phase_mark[c] = '0;
      increment_next[c] = '0;
      skipped_symbols[c] = 0;
      drops_cleared[c] = 0;
      offset_switch_word[c] = 0;
      offset_after_switch[c] = 0;
      cut_mark[c] = -1;
      cut_burst[c] = -1;
      cut_follows[c] = 0;
      framing_reset(c);
    end
    drift = 0.0;
    round_trip = 0;
    ready_percent = 100;
    ready_hold = 0;
    bin_gaps = 0;
    track_loops = 1;
    check_corrections = 0;
    check_prefix_model = 1;
    drops_allowed = 0;
    traffic_on = 0;
    model_blind = 1;
    control_writes = 0;
    gains_value = GAINS_RESET;
    symbols_per_carrier = 6;
    adc_valid = '0;
    adc_mark = '0;
    adc_data = '0;
    fft_ready = 0;
    bin_valid = 0;
    bin_data = '0;
    bin_index = '0;
    bin_carrier = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_core_n = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
  endtask

  // all three resets together at the minimum length, then the stream starts
  task automatic power_on_reset();
    #(128.0);
    rst_core_n = 1;
    rst_adc_n = 1;
    rst_reg_n = 1;
    monitors_on = 1;
    bins_open_cycle = core_cycle + 4096;
    fork
      check_release_strobe();
    join_none
    repeat (10) @(negedge clk_adc);
    model_blind = 0;
  endtask

  task automatic plan_all();
    for (int c = 0; c < 4; c++) begin
      plan_marks(c, symbols_per_carrier);
    end
  endtask

  task automatic wait_traffic_done(int extra_cycles);
    bit busy;
    int waited;
    waited = 0;
    do begin
      wait_core_cycles(100);
      waited += 100;
      busy = 0;
      for (int c = 0; c < 4; c++) begin
        if (carrier_on[c] && word_position[c] < stop_word[c]) begin
          busy = 1;
        end
      end
    end while (busy);
    wait_core_cycles(extra_cycles);
  endtask

  // registers agree with the framing reference
  task automatic check_counters(input bit errors_expected_zero);
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      if (!carrier_on[c]) begin
        continue;
      end
      register_read(carrier_address(c, SYMBOLS_OFFSET), value);
      if (value[15:0] != 16'(expect_symbols[c]) && !(drops_allowed && value[15:0] == 16'(expect_symbols[c] - skipped_symbols[c]))) begin
        fail($sformatf("carrier %0d SYMBOLS counts %0d completed symbols, expected %0d", c, value[15:0], expect_symbols[c]));
      end
      if (value[31:16] != 16'(burst_count[c])) begin
        fail($sformatf("carrier %0d SYMBOLS counts %0d bursts, %0d seen at the port", c, value[31:16], burst_count[c]));
      end
      register_read(carrier_address(c, ERRORS_OFFSET), value);
      if (errors_expected_zero) begin
        if (value != 0) begin
          fail($sformatf("carrier %0d ERRORS %h, expected 0", c, value));
        end
      end else if (value !== errors_expected(c)) begin
        fail($sformatf("carrier %0d ERRORS %h, expected early %0d excess %0d gaps %0d drops %0d", c, value,
                       expect_early[c], expect_excess[c], expect_gap[c], skipped_symbols[c] - drops_cleared[c]));
      end
    end
  endtask

  function automatic logic [31:0] errors_expected(int c);
    return {8'(skipped_symbols[c] - drops_cleared[c]), 8'(expect_gap[c]), 8'(expect_excess[c]), 8'(expect_early[c])};
  endfunction

  // Writes ERRORS c and reads it back in the next access. The reference counts are cleared at once, so
  // this is only for times without framing events on the carrier.
  task automatic clear_errors(int c, logic [31:0] data);
    logic [31:0] value;
    bit          done;
    register_hold = 1;
    wait (!register_busy);
    register_access(1, carrier_address(c, ERRORS_OFFSET), data, value, done, 1);
    if (data[7:0] != 0) begin
      expect_early[c] = 0;
    end
    if (data[15:8] != 0) begin
      expect_excess[c] = 0;
    end
    if (data[23:16] != 0) begin
      expect_gap[c] = 0;
    end
    if (data[31:24] != 0) begin
      drops_cleared[c] = skipped_symbols[c];
    end
    register_access(0, carrier_address(c, ERRORS_OFFSET), '0, value, done, 1);
    register_hold = 0;
    if (!done || value !== errors_expected(c)) begin
      fail($sformatf("carrier %0d ERRORS reads %h (done %0d) right after a write of %h, expected %h", c, value, done,
                     data, errors_expected(c)));
    end
  endtask

  task automatic check_all_sent();
    for (int c = 0; c < 4; c++) begin
      while (candidate_head[c] < candidate_tail[c]) begin
        if (!candidate_optional[c][candidate_head[c] % QUEUE_DEPTH]) begin
          fail($sformatf("carrier %0d symbol marked at word %0d was never sent",
                         c, candidate_mark[c][candidate_head[c] % QUEUE_DEPTH]));
        end
        candidate_head[c]++;
      end
    end
    if (burst_active) begin
      fail("the last burst did not finish");
    end
  endtask

  // TESTS
  initial begin
    #0.5;
    start_defaults();
    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "offset_pos":    test_loop(1, 0, 0);
      "offset_neg":    test_loop(-1, 0, 3000);
      "drift_pos":     test_loop(0, 1, 0);
      "drift_neg":     test_loop(0, -1, 3000);
      "timing":        test_timing();
      "registers":     test_registers();
      "errors":        test_errors();
      "reset_entry":   test_reset_entry();
      "reset_crossings": test_reset_crossings();
      "reset_alone":   test_reset_alone();
      "reset_loops":   test_reset_loops();

      // Sign-off takes twelve runs at most, so each reset run goes on with a second one after a
      // reset of all three domains. reset_alone comes first, because it needs the start state.
      "reset_traffic": begin
        watchdog_ns = 400000.0;
        test_reset_traffic();
        restart_bench();
        test_reset_entry();
      end
      "reset_phases": begin
        watchdog_ns = 400000.0;
        test_reset_phases();
        restart_bench();
        test_reset_crossings();
      end
      "reset_idle": begin
        watchdog_ns = 400000.0;
        test_reset_alone();
        restart_bench();
        test_reset_idle();
        restart_bench();
        test_reset_loops();
      end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // sustained four-carrier traffic with aligned marks
  task automatic test_workload();
    symbols_per_carrier = 8;
    check_corrections = 1;
    for (int c = 0; c < 4; c++) begin
      frequency_offset[c] = (c - 1.5) * 0.01 / FFT_SIZE;
    end
    plan_all();
    power_on_reset();
    enable_loops();
    traffic_on = 1;
    wait_traffic_done(4000);
    check_all_sent();
    check_counters(1);
    $display("workload: %0d bursts, %0d groups of four", bursts_total, frame_groups);
    if (frame_groups < symbols_per_carrier - 1) begin
      fail($sformatf("only %0d groups of four queued bursts were seen", frame_groups));
    end
    $display("FIGURE burst_cycles %0d", longest_burst);
    $display("FIGURE frame_cycles %0d", longest_frame);
    if (longest_burst > SYMBOL_WORDS) begin
      fail($sformatf("burst_cycles %0d is over 576", longest_burst));
    end
    if (longest_frame > 2373) begin
      fail($sformatf("frame_cycles %0d is over 2,373", longest_frame));
    end
  endtask

  // random fft_ready on two carriers, with fixed increments and the loops off
  task automatic test_backpressure();
    symbols_per_carrier = 7;
    carrier_on[2] = 0;
    carrier_on[3] = 0;
    first_mark[1] = 4 + 290;
    frequency_offset[0] = 0.21 / FFT_SIZE;
    frequency_offset[1] = -0.37 / FFT_SIZE;
    ready_percent = 60;
    track_loops = 0;

    // carrier 1 clips at the input, so that its rotated samples saturate both ways
    amplitude[1] = 4.0 * AMPLITUDE;
    plan_all();
    power_on_reset();
    write_control(32'h0);
    register_write(carrier_address(0, INCREMENT_OFFSET), 32'hFFEA_3D71);
    register_write(carrier_address(1, INCREMENT_OFFSET), 32'h0025_E354);
    increment_next[0] = 32'hFFEA_3D71;
    increment_next[1] = 32'h0025_E354;
    expect_register(carrier_address(0, INCREMENT_OFFSET), 32'hFFEA_3D71, "INCREMENT write");
    traffic_on = 1;
    wait_traffic_done(6000);
    check_all_sent();
    check_counters(1);
    $display("backpressure: %0d bursts, longest %0d cycles", bursts_total, longest_burst);
    if (bursts_total != 2 * symbols_per_carrier) begin
      fail($sformatf("%0d bursts, expected %0d", bursts_total, 2 * symbols_per_carrier));
    end
  endtask

  // RATE WORD STEPS AND EXCURSIONS
  // Tracking starts at the last pilot of the first burst TRACKING_BURST to return. In acquisition the
  // excursion counts only beyond the span from the reset value to the settled value, which the word must cross.
  function automatic void rate_figures(longint settled, longint loop_end);
    longint boundary;
    longint low;
    longint high;
    longint word;
    longint previous;
    longint step;
    longint step_acquisition;
    longint excursion_acquisition;
    longint step_tracking;
    longint excursion_tracking;
    boundary = loop_end;
    for (int c = 0; c < 4; c++) begin
      if (record_pilot_valid[c][TRACKING_BURST] && record_last_pilot[c][TRACKING_BURST] < boundary) begin
        boundary = record_last_pilot[c][TRACKING_BURST];
      end
    end
    low = (settled < 0) ? settled : 0;
    high = (settled > 0) ? settled : 0;
    previous = 0;
    step_acquisition = 0;
    excursion_acquisition = 0;
    step_tracking = 0;
    excursion_tracking = 0;
    for (int i = 0; i < rate_changes && rate_change_cycle[i] < loop_end; i++) begin
      word = longint'($signed(rate_change_value[i]));
      step = magnitude(word - previous);
      previous = word;
      if (rate_change_cycle[i] < boundary) begin
        step_acquisition = (step > step_acquisition) ? step : step_acquisition;
        excursion_acquisition = (low - word > excursion_acquisition) ? low - word : excursion_acquisition;
        excursion_acquisition = (word - high > excursion_acquisition) ? word - high : excursion_acquisition;
      end else begin
        step_tracking = (step > step_tracking) ? step : step_tracking;
        excursion_tracking = (magnitude(word - settled) > excursion_tracking) ? magnitude(word - settled)
                                                                               : excursion_tracking;
      end
    end

    // The figures measure how the word follows a sampling drift, and sign-off keeps each one from the
    // first run that prints it, so only the drift runs print them. Every run checks the bounds.
    if (drift != 0.0) begin
      $display("FIGURE rate_step_acquisition_lsb %0d", step_acquisition);
      $display("FIGURE rate_excursion_acquisition_lsb %0d", excursion_acquisition);
      $display("FIGURE rate_step_tracking_lsb %0d", step_tracking);
      $display("FIGURE rate_excursion_tracking_lsb %0d", excursion_tracking);
    end
    $display("rate_word in acquisition: step %0d LSB (%0.2f ppm), excursion %0d LSB (%0.2f ppm); in tracking: step %0d LSB (%0.2f ppm), excursion %0d LSB (%0.2f ppm)",
             step_acquisition, real'(step_acquisition) / 8589.934592, excursion_acquisition,
             real'(excursion_acquisition) / 8589.934592, step_tracking, real'(step_tracking) / 8589.934592,
             excursion_tracking, real'(excursion_tracking) / 8589.934592);
    if (boundary == loop_end) begin
      fail($sformatf("bench: no burst %0d returned its pilots before the loop phase ended", TRACKING_BURST));
    end
    if (step_acquisition > RATE_STEP_ACQUISITION) begin
      fail($sformatf("rate_word stepped by %0d LSB in acquisition, bound %0d", step_acquisition, RATE_STEP_ACQUISITION));
    end
    if (excursion_acquisition > RATE_EXCURSION_ACQUISITION) begin
      fail($sformatf("rate_word went %0d LSB beyond its span in acquisition, bound %0d", excursion_acquisition,
                     RATE_EXCURSION_ACQUISITION));
    end
    if (step_tracking > RATE_STEP_TRACKING) begin
      fail($sformatf("rate_word stepped by %0d LSB in tracking, bound %0d", step_tracking, RATE_STEP_TRACKING));
    end
    if (excursion_tracking > RATE_EXCURSION_TRACKING) begin
      fail($sformatf("rate_word lay %0d LSB from its settled value %0d in tracking, bound %0d", excursion_tracking,
                     settled, RATE_EXCURSION_TRACKING));
    end
  endfunction

  // frequency offsets of one sign, or a sampling drift of one sign, and the loops closing on them
  task automatic test_loop(int offset_sign, int drift_sign, int trip);
    real    target;
    longint error_first;
    longint error_middle;
    longint error_last;
    longint rate_target;
    longint rate_error_middle;
    longint rate_error_last;
    int     last;
    int     last_loop_burst;
    longint loop_end;
    logic [23:0] rate_end;
    symbols_per_carrier = (drift_sign != 0) ? LOOP_SYMBOLS + SATURATION_SYMBOLS : LOOP_SYMBOLS;
    watchdog_ns = 400000.0;
    round_trip = trip;
    check_corrections = 1;
    first_mark[0] = 4 + 7;
    first_mark[1] = 4 + 5;
    first_mark[2] = 4 + 2;
    if (offset_sign != 0) begin
      frequency_offset[0] = offset_sign * 0.05 / FFT_SIZE;
      frequency_offset[1] = offset_sign * 0.13 / FFT_SIZE;
      frequency_offset[2] = offset_sign * 0.27 / FFT_SIZE;
      frequency_offset[3] = offset_sign * 0.45 / FFT_SIZE;
    end else begin
      frequency_offset[0] = 0.02 / FFT_SIZE;
      frequency_offset[1] = -0.03 / FFT_SIZE;
      frequency_offset[2] = 0.04 / FFT_SIZE;
      frequency_offset[3] = -0.01 / FFT_SIZE;
      drift = drift_sign * 40.0e-6;
    end
    plan_all();
    power_on_reset();
    enable_loops();
    traffic_on = 1;
    if (drift_sign != 0) begin
      wait_word(0, mark_word(0, symbols_per_carrier - SATURATION_SYMBOLS));
      rate_end = rate_word;
      last_loop_burst = burst_count[0] - 1;
      loop_end = core_cycle;
      saturate_rate(drift_sign);
    end
    wait_traffic_done(round_trip + 4000);
    check_all_sent();
    check_counters(1);
    if (drift_sign == 0) begin
      rate_end = rate_word;
      last_loop_burst = burst_count[0] - 1;
      loop_end = core_cycle;
    end
    for (int c = 0; c < 4; c++) begin
      last = last_loop_burst;
      target = -frequency_offset[c] * 4294967296.0;
      error_first = longint'(target);
      error_middle = longint'($signed(record_increment[c][last / 2])) - longint'(target);
      error_last = longint'($signed(record_increment[c][last])) - longint'(target);
      $display("carrier %0d: INCREMENT target %0d, error %0d at burst 0, %0d at burst %0d, %0d at burst %0d",
               c, longint'(target), error_first, error_middle, last / 2, error_last, last);
      if (offset_sign != 0 && !(magnitude(error_last) * 10 < magnitude(error_first) && magnitude(error_last) <= magnitude(error_middle) + 2000)) begin
        fail($sformatf("carrier %0d INCREMENT did not converge: error %0d, from %0d", c, error_last, error_first));
      end
    end
    rate_target = longint'(-drift * 8589934592.0);
    rate_error_middle = longint'($signed(rate_at(core_cycle / 2))) - rate_target;
    rate_error_last = longint'($signed(rate_end)) - rate_target;
    $display("rate_word target %0d, error %0d at the middle, %0d at the end", rate_target, rate_error_middle, rate_error_last);
    rate_figures(rate_target, loop_end);
    if (drift_sign != 0 && !(magnitude(rate_error_last) * 2 < magnitude(rate_target))) begin
      fail($sformatf("rate_word did not converge: error %0d at the end, %0d at the middle, target %0d",
                     rate_error_last, rate_error_middle, rate_target));
    end

    // with no drift injected, rate_word must end nearer than the 40 ppm that the drift runs start from
    if (drift_sign == 0 && magnitude(rate_error_last) > 343597) begin
      fail($sformatf("rate_word ended %0d (%0.0f ppm) from its target with no drift injected", rate_error_last,
                     real'(rate_error_last) / 8589.934592));
    end
    $display("%0d corrections, %0d rate updates (%0d with a prefix estimate ready as the drift angle) and %0d pilot measurements checked",
             corrections_checked, rate_updates_checked, settle_races, pilots_checked);
    if (pilots_checked < 2 * (symbols_per_carrier - 3)) begin
      fail($sformatf("only %0d pilot measurements were checked", pilots_checked));
    end
    if (corrections_checked < 4 * (symbols_per_carrier - 3)) begin
      fail($sformatf("only %0d corrections were checked", corrections_checked));
    end
  endtask

  // The front end stops following rate_word, so the loop keeps pushing it one way, and RATE is then
  // written next to its limit. The write is placed between rate updates, away from every update window.
  task automatic saturate_rate(int drift_sign);
    logic [23:0] limit_word;
    int          strobes;
    limit_word = (drift_sign < 0) ? 24'h7FFFF8 : 24'h800008;
    rate_follow = 0;
    wait_word(0, mark_word(0, symbols_per_carrier - SATURATION_SYMBOLS / 2));
    while (core_cycle < last_return_cycle + 320 || core_cycle > last_return_cycle + 360) begin
      @(posedge clk_core);
    end
    strobes = rate_strobes;
    register_write(ADDRESS_RATE, 32'(limit_word));
    if (core_cycle > last_return_cycle + 500 || rate_word !== limit_word) begin
      fail($sformatf("bench: RATE write of %h landed late, rate_word %h", limit_word, rate_word));
    end
    wait_word(0, mark_word(0, symbols_per_carrier));
    $display("rate_word %h after the write of %h and %0d strobes", rate_word, limit_word, rate_strobes - strobes);
    if (rate_word !== ((drift_sign < 0) ? 24'h7FFFFF : 24'h800000)) begin
      fail($sformatf("rate_word %h did not saturate after RATE was written to %h", rate_word, limit_word));
    end
  endtask

  // true symbol starts at every searched offset d = -N/2..N/2-1 from the mark
  task automatic test_timing();
    int shift;
    int held_mark;
    int start_offset [4];
    symbols_per_carrier = 12;
    check_prefix_model = 1;

    // offset +1 needs the word after the symbol, which each carrier counts on its own, so carriers 0 and 3 take it in turn
    start_offset = '{1, -2, 0, -1};
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 3 * c;
      sample_offset[c] = start_offset[c];
      frequency_offset[c] = (c - 1.5) * 0.2 / FFT_SIZE;
    end

    // loops off, so that the prefix angles stay large, and carrier 2 at 12 rms, so that low bits of the sums count
    amplitude[2] = AMPLITUDE / 32.0;
    craft_carrier = 0;
    plan_all();

    // from the sixth symbol the marks move by N/4 words, so that each carrier sees two offsets
    for (int c = 0; c < 4; c++) begin
      shift = (sample_offset[c] < 0) ? -OFFSETS / 4 : OFFSETS / 4;
      offset_after_switch[c] = sample_offset[c] - 2 * shift;
      for (int m = 6; m <= symbols_per_carrier; m++) begin
        mark_plan[c][mark_word(c, m)] = 0;
        mark_plan[c][mark_word(c, m) + shift] = 1;
      end
      offset_switch_word[c] = mark_word(c, 6) + shift;
      stop_word[c] = mark_word(c, symbols_per_carrier) + 8;
    end
    power_on_reset();
    write_control(32'h0);
    traffic_on = 1;
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);
    for (int c = 0; c < 4; c++) begin
      $display("carrier %0d: offset %0d then %0d, reference peak on it in %0d of %0d bursts",
               c, sample_offset[c], offset_after_switch[c], prefix_at_offset[c], prefix_compared[c]);
      if (prefix_at_offset[c] * 5 < prefix_compared[c] * 4) begin
        fail($sformatf("carrier %0d: the prefix peak fell on the injected offset in only %0d of %0d bursts",
                       c, prefix_at_offset[c], prefix_compared[c]));
      end
    end
    if (prefix_checked < 4 * (symbols_per_carrier - 2)) begin
      fail($sformatf("only %0d prefix results were checked", prefix_checked));
    end
    if (craft_stage != 2) begin
      fail("bench: the crafted pilots never reached a measured symbol");
    end

    // Carrier 3 alone, now at offset +1. Its burst waits at the port while the next symbol completes with no
    // word after it, and the waiting burst must still count its own word after the symbol as present.
    for (int c = 0; c < 3; c++) begin
      carrier_on[c] = 0;
    end
    shift = (sample_offset[3] < 0) ? -OFFSETS / 4 : OFFSETS / 4;
    held_mark = mark_word(3, symbols_per_carrier + 1) + shift;
    mark_plan[3][held_mark] = 1;
    mark_plan[3][held_mark + SYMBOL_WORDS] = 1;
    stop_word[3] = held_mark + 2 * SYMBOL_WORDS;
    wait (burst_active && burst_carrier == 3 && burst_word >= 200);
    ready_hold = 1;
    wait_word(3, stop_word[3]);
    wait_core_cycles(100);
    ready_hold = 0;
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);

    // the estimates of the last burst are still in the arctangent's registers when the core reset comes
    core_reset(128.0);
    wait_core_cycles(50);
    read_every_register("after rst_core_n");
  endtask

  // reset values, read and write, read-only and unmapped addresses
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [12];
    int          strobes;
    power_on_reset();
    read_every_register("after reset");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFA);
    expect_register(ADDRESS_CONTROL, 32'h2, "CONTROL write");
    register_write(ADDRESS_CONTROL, 32'h5);
    expect_register(ADDRESS_CONTROL, 32'h5, "CONTROL write");
    register_write(ADDRESS_GAINS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_GAINS, 32'h0FFF_FFFF, "GAINS write");
    register_write(ADDRESS_GAINS, 32'h5A1B_2C3D);
    expect_register(ADDRESS_GAINS, 32'h0A1B_2C3D, "GAINS write");
    strobes = rate_strobes;
    register_write(ADDRESS_RATE, 32'hFF80_0001);
    wait_core_cycles(20);
    expect_register(ADDRESS_RATE, 32'h0080_0001, "RATE write");
    if (rate_word !== 24'h800001) begin
      fail($sformatf("rate_word %h after a RATE write of 800001", rate_word));
    end
    register_write(ADDRESS_RATE, 32'h0000_1234);
    register_write(ADDRESS_RATE, 32'h0000_1234);
    wait_core_cycles(20);
    if (rate_strobes - strobes != 3) begin
      fail($sformatf("%0d rate_strobe pulses for three RATE writes", rate_strobes - strobes));
    end
    for (int c = 0; c < 4; c++) begin
      register_write(carrier_address(c, INCREMENT_OFFSET), 32'hA5C3_0F01 ^ (c << 28));
    end
    for (int c = 0; c < 4; c++) begin
      expect_register(carrier_address(c, INCREMENT_OFFSET), 32'hA5C3_0F01 ^ (c << 28), "INCREMENT write");
    end

    // read-only registers ignore writes
    register_write(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    for (int c = 0; c < 4; c++) begin
      register_write(carrier_address(c, PREFIX_OFFSET), 32'hFFFF_FFFF);
      register_write(carrier_address(c, PILOT_OFFSET), 32'hFFFF_FFFF);
      register_write(carrier_address(c, SYMBOLS_OFFSET), 32'hFFFF_FFFF);
      register_write(carrier_address(c, ERRORS_OFFSET), 32'hFFFF_FFFF);
    end
    for (int c = 0; c < 4; c++) begin
      expect_register(carrier_address(c, PREFIX_OFFSET), 32'h0, "PREFIX after a write");
      expect_register(carrier_address(c, PILOT_OFFSET), 32'h0, "PILOT after a write");
      expect_register(carrier_address(c, SYMBOLS_OFFSET), 32'h0, "SYMBOLS after a write");
      expect_register(carrier_address(c, ERRORS_OFFSET), 32'h0, "ERRORS after a write");
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h174, 12'h180, 12'h184,
                 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hDEAD_BEEF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register(ADDRESS_CONTROL, 32'h5, "CONTROL after unmapped writes");
    expect_register(ADDRESS_GAINS, 32'h0A1B_2C3D, "GAINS after unmapped writes");
    expect_register(ADDRESS_RATE, 32'h0000_1234, "RATE after unmapped writes");
    for (int c = 0; c < 4; c++) begin
      expect_register(carrier_address(c, INCREMENT_OFFSET), 32'hA5C3_0F01 ^ (c << 28), "INCREMENT after unmapped writes");
    end
    if (acks_seen != requests_raised) begin
      fail($sformatf("%0d acknowledges for %0d requests", acks_seen, requests_raised));
    end
    clear_sweep();
    errors_walk();

    // a core reset returns every register to its reset value
    core_reset(128.0);
    wait_core_cycles(200);
    read_every_register("after rst_core_n");
  endtask

  task automatic read_every_register(input string what);
    expect_register(ADDRESS_ID, ID_VALUE, {"ID ", what});
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, {"CONTROL ", what});
    expect_register(ADDRESS_GAINS, GAINS_RESET, {"GAINS ", what});
    expect_register(ADDRESS_RATE, 32'h0, {"RATE ", what});
    for (int c = 0; c < 4; c++) begin
      expect_register(carrier_address(c, INCREMENT_OFFSET), 32'h0, {"INCREMENT ", what});
      expect_register(carrier_address(c, PREFIX_OFFSET), 32'h0, {"PREFIX ", what});
      expect_register(carrier_address(c, PILOT_OFFSET), 32'h0, {"PILOT ", what});
      expect_register(carrier_address(c, SYMBOLS_OFFSET), 32'h0, {"SYMBOLS ", what});
      expect_register(carrier_address(c, ERRORS_OFFSET), 32'h0, {"ERRORS ", what});
    end
    if (rate_word !== 24'h0) begin
      fail($sformatf("rate_word %h %s", rate_word, what));
    end
  endtask

  // CLEARS AGAINST FRAMING EVENTS
  localparam int SWEEP_TRIALS  = 96;
  localparam int SWEEP_WORDS   = 21;
  localparam int SWEEP_EVENTS  = 8;      // room for the events of one kind in a train
  localparam int SWEEP_LEAD    = 8;      // words from the end of a trial to the earliest next train
  localparam int SWEEP_TAKEN   = 10;     // words from a train's first word to the earliest core edge of its clear
  localparam int SWEEP_CHOICES = 48;     // clk_reg edges searched for the request of each train
  localparam int SWEEP_HALVINGS = 12;    // trials of one kind that narrow its T before the meetings

  bit     sweep_on = 0;
  int     sweep_trial = 0;
  int     sweep_count [SWEEP_TRIALS][2];                 // early marks, gaps
  longint sweep_event_ps [SWEEP_TRIALS][2][SWEEP_EVENTS];
  longint sweep_request_ps [SWEEP_TRIALS];               // the core edge that can first take the write
  int     sweep_left [SWEEP_TRIALS];                     // the cleared count after the train

  // Time in ps. $realtime goes through a real variable, because one of the simulators reads it as $time
  // inside a cast.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void sweep_note(int c, int kind);
    int n;
    if (!sweep_on || c != 0) begin
      return;
    end
    n = sweep_count[sweep_trial][kind];
    if (n < SWEEP_EVENTS) begin
      sweep_event_ps[sweep_trial][kind][n] = now_ps();
    end
    sweep_count[sweep_trial][kind] = n + 1;
  endfunction

  // clock edges ahead, from one seen edge and the period
  function automatic longint edge_after(longint seen, longint period, longint after);
    return seen + ((after - seen) / period + 1) * period;
  endfunction

  // events of one kind from trial t, lost before the clear and counted after it, narrow that kind's T
  function automatic void sweep_bracket(int t, int kind, inout longint low, inout longint high);
    int total;
    int left;
    longint offset;
    total = sweep_count[t][kind];
    left = sweep_left[t];
    if (total > SWEEP_EVENTS || left > total) begin
      return;
    end
    if (left < total) begin
      offset = sweep_event_ps[t][kind][total - left - 1] - sweep_request_ps[t];
      low = (offset > low) ? offset : low;
    end
    if (left > 0) begin
      offset = sweep_event_ps[t][kind][total - left] - sweep_request_ps[t];
      high = (offset < high) ? offset : high;
    end
  endfunction

  // Carrier 0 sends trains of "mark, mark, none" words, each group giving a gap and an early mark, and a
  // write in each train clears the early-mark count (even trials) or the gap count (odd trials). Times
  // count from the first clk_core edge that can take the write's request, because the write lands a fixed
  // number of core cycles after it at any ratio of clk_reg to clk_core. Each event has a fixed path from
  // its clk_adc edge onto the same core edges, so it is counted after the clear exactly when its word went
  // out T or later after that edge, with one T for each kind, and it meets the clear when it went out in
  // [T - core_period, T). The counts left must agree on one T for each kind, and some trials must have
  // met each kind of event with each kind of clear.
  //
  // The bench knows every edge ahead, so each train is placed against the clk_reg edge that will take its
  // clear. The first trials of a kind halve the interval in which its T lies, down to a quarter of a core
  // cycle or for SWEEP_HALVINGS trials, since clk_adc locked to clk_core fixes the events' phase in the
  // core cycle. Later trials put an event of either kind in the middle of the interval where it surely
  // meets the clear. This works at any ratio of the three clocks, where trains at a fixed spacing can fall
  // into step with clk_reg and leave the clear's cycle unvisited.
  task automatic clear_sweep();
    logic [31:0] value;
    bit          done;
    longint      landing [2];
    int          start;
    int          budget;
    int          kind;
    int          total;
    int          left;
    longint      offset;
    longint      core_ps;
    longint      reg_ps;
    longint      adc_ps;
    longint      core_seen;
    longint      reg_seen;
    int          word_seen;
    longint      word_seen_ps;
    longint      aim_low [2];
    longint      aim_high [2];
    bit          aimed;
    int          aim_kind;
    longint      aim;
    int          meet_turn [2];
    int          halvings [2];
    bit          meeting [2];
    longint      taken;
    longint      request_edge;
    longint      core_edge;
    longint      error;
    longint      best_error;
    longint      best_edge;
    longint      best_core;
    int          best_start;
    int          train;
    longint      low [2];
    longint      high [2];
    int          met [2][2];
    bit          hit;
    int          errors_before;
    string       kind_name [2];
    kind_name = '{"early-mark", "gap"};
    errors_before = error_count;

    // the edges ahead follow from one edge of each clock and its period
    @(posedge clk_core);
    core_seen = now_ps();
    @(posedge clk_core);
    core_ps = now_ps() - core_seen;
    @(posedge clk_reg);
    reg_seen = now_ps();
    @(posedge clk_reg);
    reg_ps = now_ps() - reg_seen;

    // a write lands a fixed time after the core edge that takes its request, as rate_strobe shows
    for (int i = 0; i < 2; i++) begin
      fork
        register_write(ADDRESS_RATE, 32'h0000_0100 * (i + 1));
        begin
          @(posedge clk_core iff rate_strobe === 1'b1);
          landing[i] = now_ps() - request_core_ps;
        end
      join
      wait_core_cycles(5);
    end
    if (landing[0] != landing[1]) begin
      fail($sformatf("bench: RATE writes land %0d ps and %0d ps after the core edges that take their requests",
                     landing[0], landing[1]));
    end

    // carrier 0 alone, idle between trains
    for (int c = 1; c < 4; c++) begin
      carrier_on[c] = 0;
    end
    start = word_position[0] + 2;
    budget = SWEEP_TRIALS * (SWEEP_LEAD + SWEEP_TAKEN + SWEEP_WORDS + 16
                             + int'((SWEEP_CHOICES + 16) * clock_ps(reg_period) / clock_ps(adc_period)));
    if (start + budget > STREAM_WORDS) begin
      fail($sformatf("bench: the clear sweep needs %0d words of carrier 0 from word %0d", budget, start));
      return;
    end
    for (int w = start; w < start + budget; w++) begin
      mark_plan[0][w] = 0;
      gap_plan[0][w] = 1;
    end
    stop_word[0] = start + budget;
    traffic_on = 1;
    @(negedge clk_adc);
    #(0.001);
    word_seen = word_position[0] - 1;
    word_seen_ps = now_ps() - 1;
    @(negedge clk_adc);
    adc_ps = now_ps() - word_seen_ps;

    for (int k = 0; k < 2; k++) begin
      aim_low[k] = -64'sd1_000_000;
      aim_high[k] = 64'sd1_000_000;
      meet_turn[k] = 0;
      halvings[k] = 0;
      meeting[k] = 0;
    end
    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      kind = t % 2;

      // the event to place: first halve this kind's interval, then meet the clear with either kind
      aimed = 1;
      aim_kind = kind;
      if (aim_low[kind] == -64'sd1_000_000 && aim_high[kind] == 64'sd1_000_000) begin
        aimed = 0;
      end else if (aim_low[kind] == -64'sd1_000_000) begin
        aim = aim_high[kind] - 3 * adc_ps / 2;
      end else if (aim_high[kind] == 64'sd1_000_000) begin
        aim = aim_low[kind] + 3 * adc_ps / 2;
      end else if (aim_high[kind] - aim_low[kind] > core_ps / 4 && halvings[kind] < SWEEP_HALVINGS) begin
        aim = (aim_low[kind] + aim_high[kind]) / 2;
        halvings[kind]++;
      end else begin
        meeting[kind] = 1;
        meet_turn[kind]++;
        if (meet_turn[kind] % 2 == 1 && meeting[1 - kind]) begin
          aim_kind = 1 - kind;
        end
        aim = (aim_high[aim_kind] - core_ps + aim_low[aim_kind]) / 2;
      end

      // Search the clk_reg edges ahead for the one whose core edge puts an event nearest the aim. The
      // train starts SWEEP_TAKEN to SWEEP_TAKEN + 3 words before that core edge.
      best_error = -1;
      taken = word_seen_ps + (word_position[0] + SWEEP_LEAD + SWEEP_TAKEN - word_seen) * adc_ps;
      taken = edge_after(reg_seen, reg_ps, taken);
      for (int choice = 0; choice < SWEEP_CHOICES; choice++) begin
        request_edge = taken + choice * reg_ps;
        core_edge = edge_after(core_seen, core_ps, request_edge);
        train = word_seen + int'((core_edge - word_seen_ps - SWEEP_TAKEN * adc_ps) / adc_ps);
        for (int s = train - 2; s <= train; s++) begin
          if (s < word_position[0] + SWEEP_LEAD) begin
            continue;
          end
          for (int i = 0; i < 7; i++) begin
            offset = word_seen_ps + (s + 3 * i + 1 - aim_kind - word_seen) * adc_ps - core_edge;
            error = aimed ? ((offset > aim) ? offset - aim : aim - offset) : 0;
            if (best_error < 0 || error < best_error) begin
              best_error = error;
              best_edge = request_edge;
              best_core = core_edge;
              best_start = s;
            end
          end
        end
        if (best_error >= 0 && best_error <= core_ps / 16) begin
          break;
        end
      end
      if (best_start + SWEEP_WORDS + 9 >= stop_word[0]) begin
        fail("bench: the clear sweep ran past its planned words");
        break;
      end
      for (int w = best_start; w < best_start + SWEEP_WORDS; w++) begin
        mark_plan[0][w] = ((w - best_start) % 3 != 2);
        gap_plan[0][w] = !mark_plan[0][w];
      end

      wait_word(0, best_start - 4);
      sweep_trial = t;
      sweep_count[t] = '{0, 0};
      sweep_on = 1;
      if (best_edge - reg_ps / 2 - 1 < now_ps()) begin
        fail($sformatf("bench: the clear of trial %0d was placed on a clk_reg edge already past", t));
        break;
      end
      #(real'(best_edge - reg_ps / 2 - 1 - now_ps()) / 1000.0);
      register_access(1, carrier_address(0, ERRORS_OFFSET), (kind == 0) ? 32'h0000_00FF : 32'h00FF_0000, value, done);
      sweep_request_ps[t] = request_core_ps;
      if (request_core_ps != best_core) begin
        fail($sformatf("bench: the clear of trial %0d was taken at %0d ps, not at %0d ps", t, request_core_ps,
                       best_core));
      end
      wait_word(0, best_start + SWEEP_WORDS + 9);
      sweep_on = 0;
      register_read(carrier_address(0, ERRORS_OFFSET), value);
      total = sweep_count[t][kind];
      left = (kind == 0) ? int'(value[7:0]) : int'(value[23:16]);
      sweep_left[t] = left;
      if (kind == 0) begin
        expect_early[0] = left;
      end else begin
        expect_gap[0] = left;
      end
      if (total > SWEEP_EVENTS) begin
        fail($sformatf("bench: train %0d holds %0d events of one kind", t, total));
      end else if (left > total) begin
        fail($sformatf("carrier 0 counts %0d %s events after a clear in a train of %0d (trial %0d)", left,
                       kind_name[kind], total, t));
      end
      if (value !== errors_expected(0)) begin
        fail($sformatf("carrier 0 ERRORS %h after a clear of the %s count in trial %0d, expected %h", value,
                       kind_name[kind], t, errors_expected(0)));
      end
      sweep_bracket(t, kind, aim_low[kind], aim_high[kind]);
    end
    traffic_on = 0;

    // one T for each kind: events from T on are counted, the ones before are lost
    for (int k = 0; k < 2; k++) begin
      low[k] = -64'sd1_000_000;
      high[k] = 64'sd1_000_000;
    end
    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      kind = t % 2;
      sweep_bracket(t, kind, low[kind], high[kind]);
      if (low[kind] >= high[kind]) begin
        fail($sformatf("carrier 0 counts %0d of %0d %s events after the clear in trial %0d, which no single clear cycle explains together with the trials before",
                       sweep_left[t], sweep_count[t][kind], kind_name[kind], t));
        low[kind] = -64'sd1_000_000;
        high[kind] = 64'sd1_000_000;
      end
    end

    // trials in which an event surely fell in the clear's cycle, by kind of clear and kind of event
    met = '{'{0, 0}, '{0, 0}};
    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      for (int k = 0; k < 2; k++) begin
        hit = 0;
        for (int n = 0; n < sweep_count[t][k] && n < SWEEP_EVENTS; n++) begin
          offset = sweep_event_ps[t][k][n] - sweep_request_ps[t];
          hit = hit || (offset >= high[k] - core_ps && offset <= low[k]);
        end
        met[t % 2][k] += hit;
      end
    end
    if (verbose) begin
      $display("clear sweep: early marks lost up to %0d ps and counted from %0d ps, gaps lost up to %0d ps and counted from %0d ps",
               low[0], high[0], low[1], high[1]);
    end
    $display("clear sweep: a write lands %0d ps after the core edge that takes its request; a clear takes early marks sent before %0.3f ns and gaps before %0.3f ns from that edge",
             landing[0], real'(high[0]) / 1000.0, real'(high[1]) / 1000.0);
    $display("clear sweep: trials with an event in the clear's cycle: early-mark clear with an early mark %0d and a gap %0d, gap clear with a gap %0d and an early mark %0d",
             met[0][0], met[0][1], met[1][1], met[1][0]);
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        if (met[c][k] == 0 && error_count == errors_before) begin
          fail($sformatf("bench: no clear of the %s count met a %s event in its cycle", kind_name[c], kind_name[k]));
        end
      end
    end
    clear_errors(0, 32'hFFFF_FFFF);
  endtask

  // WALKING ONES OVER ERRORS
  localparam int WALK_MARKS  = 0;
  localparam int WALK_SYMBOL = 1;
  localparam int WALK_DROP   = 2;
  localparam int WALK_CUT    = 500;      // words of a symbol that the full buffer drops

  // One period on every carrier, after which the streams stop. Two marks give an early mark, and the
  // stop a gap on the first word of the next period. WALK_SYMBOL puts a complete symbol and one word
  // after it ahead of the marks, for an excess-word run. WALK_DROP holds fft_ready low, so that the
  // symbol stays in the buffer, and adds a gap and a long partial symbol that finds the buffer full
  // and is dropped. fft_ready then rises until every symbol has been sent.
  task automatic walk_period(int kind);
    int first;
    int w;
    ready_hold = (kind == WALK_DROP);
    for (int c = 0; c < 4; c++) begin
      first = word_position[c];
      w = first;
      if (kind != WALK_MARKS) begin
        for (; w <= first + SYMBOL_WORDS; w++) begin
          mark_plan[c][w] = (w == first);
          gap_plan[c][w] = 0;
        end
      end
      for (int i = 0; i < 2; i++) begin
        mark_plan[c][w] = 1;
        gap_plan[c][w] = 0;
        w++;
      end
      if (kind == WALK_DROP) begin
        mark_plan[c][w] = 0;
        gap_plan[c][w] = 1;
        w++;
        for (int i = 0; i < WALK_CUT; i++) begin
          mark_plan[c][w] = (i == 0);
          gap_plan[c][w] = 0;
          w++;
        end
      end
      stop_word[c] = w;
    end
    wait_traffic_done(200);
    ready_hold = 0;
    while (burst_active || candidate_head[0] < candidate_tail[0] || candidate_head[1] < candidate_tail[1]
           || candidate_head[2] < candidate_tail[2] || candidate_head[3] < candidate_tail[3]) begin
      wait_core_cycles(50);
    end
  endtask

  // Each carrier gets one write of a single bit per round, with all four of its counts above 0, and
  // ERRORS of every carrier is read after each write. Rounds 0 to 15 walk the early-mark and gap
  // bytes, 16 to 23 the excess-word byte and 24 to 31 the drop byte, so that only the byte being
  // walked needs new events between rounds. The bench's count references are not cleared here, so
  // a core reset must follow.
  task automatic errors_walk();
    logic [31:0] seen [4];
    logic [31:0] value;
    logic [31:0] data;
    int          c;
    int          b;

    // loops off and increments at 0, for the bursts sent meanwhile
    write_control(32'h0);
    for (c = 0; c < 4; c++) begin
      register_write(carrier_address(c, INCREMENT_OFFSET), 32'h0);
      increment_next[c] = '0;
      carrier_on[c] = 1;
    end
    traffic_on = 1;
    walk_period(WALK_DROP);
    for (int r = 0; r < 32; r++) begin
      walk_period((r < 16) ? WALK_MARKS : (r < 24) ? WALK_SYMBOL : WALK_DROP);
      for (c = 0; c < 4; c++) begin
        register_read(carrier_address(c, ERRORS_OFFSET), seen[c]);
      end
      for (int k = 0; k < 4; k++) begin
        c = (r + k) % 4;
        b = (r < 16) ? 16 * ((r + c) % 2) + r / 2 : (r < 24) ? r - 8 : r;
        data = 32'h1 << b;
        if (seen[c][7:0] == 0 || seen[c][15:8] == 0 || seen[c][23:16] == 0 || seen[c][31:24] == 0) begin
          fail($sformatf("bench: carrier %0d ERRORS %h holds a count of 0 before the write of bit %0d", c, seen[c], b));
        end
        register_write(carrier_address(c, ERRORS_OFFSET), data);
        seen[c][8 * (b / 8) +: 8] = 8'h00;
        for (int d = 0; d < 4; d++) begin
          register_read(carrier_address(d, ERRORS_OFFSET), value);
          if (value !== seen[d]) begin
            fail($sformatf("carrier %0d ERRORS reads %h after a write of %h to ERRORS %0d, expected %h", d, value,
                           data, c, seen[d]));
            seen[d] = value;
          end
        end
      end
    end
    traffic_on = 0;
    $display("errors walk: 32 single-bit writes to ERRORS of each carrier, %0d bursts sent meanwhile", bursts_total);
  endtask

  // early, late and missing marks, gaps, an overflow and bins with gaps
  task automatic test_errors();
    int overflow_word;
    symbols_per_carrier = 24;
    bin_gaps = 1;
    check_corrections = 1;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 150 * c;
      frequency_offset[c] = (c + 1) * 0.04 / FFT_SIZE;
    end
    plan_all();

    // carrier 0: an early mark, then a late one
    mark_plan[0][mark_word(0, 3)] = 0;
    mark_plan[0][mark_word(0, 3) - 100] = 1;
    mark_plan[0][mark_word(0, 6)] = 0;
    mark_plan[0][mark_word(0, 6) + 10] = 1;

    // carrier 1: a missing mark
    mark_plan[1][mark_word(1, 3)] = 0;

    // carrier 2: a short gap inside a symbol, then a gap of exactly one symbol ending on a mark
    for (int i = 0; i < 3; i++) begin
      gap_plan[2][mark_word(2, 2) + 200 + i] = 1;
    end
    for (int w = mark_word(2, 5); w < mark_word(2, 6); w++) begin
      gap_plan[2][w] = 1;
    end

    // carrier 1: a run of marks on consecutive words, enough to saturate the early-mark count
    for (int w = mark_word(1, 7); w < mark_word(1, 7) + 300; w++) begin
      mark_plan[1][w] = 1;
    end

    // carrier 1: the bins of symbol 9 cut short by the next symbol's bin 0
    cut_mark[1] = mark_word(1, 9);

    // carrier 3: a mark then a gap, 300 times, to saturate the gap count
    for (int i = 0; i < 300; i++) begin
      mark_plan[3][mark_word(3, 7) + 2 * i] = 1;
      gap_plan[3][mark_word(3, 7) + 2 * i + 1] = 1;
    end

    // carrier 3: a gap just after a complete symbol and a late mark
    gap_plan[3][mark_word(3, 3)] = 1;
    gap_plan[3][mark_word(3, 3) + 1] = 1;
    mark_plan[3][mark_word(3, 3)] = 0;
    mark_plan[3][mark_word(3, 3) + 2] = 1;
    mark_plan[3][mark_word(3, 6)] = 0;
    mark_plan[3][mark_word(3, 6) + 3] = 1;

    power_on_reset();
    enable_loops();
    traffic_on = 1;

    // loops off, so that every held correction has landed before the overflow
    wait_word(0, mark_word(0, 10));
    check_corrections = 0;
    write_control(32'h0);
    $display("errors: framing part done, %0d bursts, %0d corrections checked", bursts_total, corrections_checked);
    wait_word(0, mark_word(0, 13));

    // With gaps the bins fall behind the symbols by a ratio-dependent amount, so PILOT stays read until
    // the first measurement after the cut symbol, which must come from the symbol after its fill-only one.
    overflow_word = mark_word(0, 14) + 100;
    while (!(cut_burst[1] >= 0 && record_pilot_valid[1][cut_burst[1] + 2]) && word_position[0] < overflow_word) begin
      @(negedge clk_adc);
    end
    if (cut_burst[1] < 0 || !record_pilot_valid[1][cut_burst[1] + 2]) begin
      fail("bench: PILOT of carrier 1 was not read for the second burst after the cut one before the overflow");
    end
    track_loops = 0;

    // overflow: fft_ready held low for 12,000 cycles, at least four symbol periods at either clk_core period
    wait_word(0, overflow_word);
    drops_allowed = 1;
    ready_hold = 1;
    wait_core_cycles(12000);
    ready_hold = 0;
    wait_traffic_done(6000);
    check_all_sent();
    check_counters(0);
    if (cut_fills != 1) begin
      fail($sformatf("bench: %0d symbols followed a cut one, expected one", cut_fills));
    end
    for (int c = 0; c < 4; c++) begin
      $display("carrier %0d: %0d symbols dropped in the overflow, early %0d excess %0d gaps %0d", c,
               skipped_symbols[c], expect_early[c], expect_excess[c], expect_gap[c]);
      if (skipped_symbols[c] == 0) begin
        fail($sformatf("carrier %0d dropped no symbol while fft_ready was low", c));
      end
    end
    errors_clears();
    queue_overflow();
    held_marks();
  endtask

  // The counts are now (early, excess, gaps) 2, 2, 0 on carrier 0, 255, 1, 0 on carrier 1, 0, 0, 2 on
  // carrier 2 and 2, 1, 255 on carrier 3, and every carrier has dropped symbols in the overflow. Each
  // clear below leaves some count of its carrier above zero, and every carrier is read again after it.
  task automatic errors_clears();
    for (int c = 0; c < 4; c++) begin
      clear_errors(c, 32'h0);
    end
    check_counters(0);

    // writes beside ERRORS and to SYMBOLS
    register_write(carrier_address(0, SYMBOLS_OFFSET), 32'hFFFF_FFFF);
    register_write(12'h114, 32'hFFFF_FFFF);
    register_write(12'h190, 32'hFFFF_FFFF);
    register_write(12'h910, 32'hFFFF_FFFF);
    check_counters(0);

    // each count alone, a saturated early-mark count first
    clear_errors(1, 32'h0000_00FF);
    check_counters(0);
    clear_errors(0, 32'h0000_0100);
    check_counters(0);
    clear_errors(2, 32'h0080_0000);
    check_counters(0);
    clear_errors(0, 32'h0100_0000);
    check_counters(0);

    // all four at once, with a saturated gap count
    clear_errors(3, 32'h1020_4080);
    check_counters(0);
  endtask

  // The FFT holds back carrier 3's bins for five bursts, far beyond its round trip. The fifth burst
  // finds the carrier's burst queue full and is lost, so its bins are discarded and PILOT keeps its value.
  task automatic queue_overflow();
    logic [31:0] value;
    int          first;
    int          bursts_before;
    for (int c = 0; c < 3; c++) begin
      carrier_on[c] = 0;
    end
    bin_gaps = 0;
    first = mark_word(3, symbols_per_carrier + 1);
    for (int m = 0; m <= 5; m++) begin
      mark_plan[3][first + SYMBOL_WORDS * m] = 1;
    end
    stop_word[3] = first + SYMBOL_WORDS * 5 + 8;
    register_read(carrier_address(3, PILOT_OFFSET), value);
    pilot_last_read[3] = value;
    track_loops = 1;
    bins_held = 1;
    bursts_before = burst_count[3];
    wait (burst_count[3] == bursts_before + 5);
    wait_core_cycles(50);
    bins_held = 0;
    wait_traffic_done(4000);
    check_all_sent();
    check_counters(0);
    $display("queue overflow: %0d bursts sent with their bins held, %0d lost to the full queue", burst_count[3] - bursts_before,
             lost_returns);
    if (lost_returns != 1) begin
      fail($sformatf("bench: %0d bursts were pushed into a full queue, expected one", lost_returns));
    end
  endtask

  // MARKS INTO A FULL BUFFER
  localparam int HELD_MARKS [9] = '{0, 100, 101, 203, 301, 1000, 1001, 1002, 1100};
  localparam int HELD_GAPS [4] = '{200, 201, 202, 300};
  localparam int HELD_CHECK = 1150;      // words after the first mark into the full buffer
  localparam int HELD_RELEASE = 1200;
  localparam int HELD_NEXT = 1260;       // mark of the first symbol stored again

  // Carrier 3 alone. fft_ready is held low late in symbol A, so that A's burst waits at the port, and
  // symbol B after it meets the full buffer about 464 words in and is dropped. Marks then keep coming
  // into the full buffer: aligned, early, after a gap, on consecutive words, and one followed by more
  // than a symbol. Each must count one drop, and nothing else may be counted, although the framing
  // reference sees early marks, gaps and an excess-word run among them.
  task automatic held_marks();
    logic [31:0] start;
    logic [31:0] dropped;
    logic [31:0] value;
    int          held;
    int          first;
    int          next;
    int          marks;
    track_loops = 0;
    register_read(carrier_address(3, ERRORS_OFFSET), start);
    held = word_position[3] + 8;
    first = held + 2 * SYMBOL_WORDS;
    next = first + HELD_NEXT;
    for (int w = word_position[3]; w < next + SYMBOL_WORDS + 8; w++) begin
      mark_plan[3][w] = 0;
      gap_plan[3][w] = 0;
    end
    mark_plan[3][held] = 1;
    mark_plan[3][held + SYMBOL_WORDS] = 1;
    foreach (HELD_MARKS[i]) begin
      mark_plan[3][first + HELD_MARKS[i]] = 1;
    end
    foreach (HELD_GAPS[i]) begin
      gap_plan[3][first + HELD_GAPS[i]] = 1;
    end
    mark_plan[3][next] = 1;
    mark_plan[3][next + SYMBOL_WORDS] = 1;
    stop_word[3] = next + SYMBOL_WORDS + 8;
    wait_word(3, held + 400);
    ready_hold = 1;

    // symbol B has met the full buffer
    wait_word(3, first - 56);
    register_read(carrier_address(3, ERRORS_OFFSET), dropped);
    if (dropped !== {start[31:24] + 8'd1, 8'(expect_gap[3]), 8'(expect_excess[3]), 8'(expect_early[3])}) begin
      fail($sformatf("carrier 3 ERRORS %h once symbol B met the full buffer, expected %h", dropped,
                     {start[31:24] + 8'd1, 8'(expect_gap[3]), 8'(expect_excess[3]), 8'(expect_early[3])}));
    end

    // every mark into the full buffer is one drop
    wait_word(3, first + HELD_CHECK);
    register_read(carrier_address(3, ERRORS_OFFSET), value);
    marks = 0;
    for (int w = first; w < first + HELD_CHECK; w++) begin
      marks += mark_plan[3][w];
    end
    if (value !== dropped + 32'(marks << 24)) begin
      fail($sformatf("carrier 3 ERRORS %h after %0d marks into the full buffer, expected %h", value, marks,
                     dropped + 32'(marks << 24)));
    end
    wait_word(3, first + HELD_RELEASE);
    ready_hold = 0;
    wait_traffic_done(3000);
    check_all_sent();
    expect_register(carrier_address(3, ERRORS_OFFSET), value, "ERRORS after the full buffer");
    clear_errors(3, 32'hFFFF_FFFF);
    check_counters(0);
    $display("held marks: %0d marks into the full buffer, ERRORS %h before and %h after them", marks, dropped, value);
  endtask

  // extends a carrier's stream by more aligned symbols after its last planned one
  function automatic void plan_more(int c, int symbols);
    int first;
    first = mark_word(c, symbols_per_carrier);
    for (int m = 0; m <= symbols; m++) begin
      mark_plan[c][first + SYMBOL_WORDS * m] = 1;
    end
    stop_word[c] = first + SYMBOL_WORDS * symbols + 8;
  endfunction

  // a reset is placed where no carrier has a mark within the words its synchronizers may lose
  function automatic bit marks_clear(int ahead);
    for (int c = 0; c < 4; c++) begin
      if (!carrier_on[c]) begin
        continue;
      end
      for (int w = word_position[c] - 6; w <= word_position[c] + ahead; w++) begin
        if (w >= 0 && w < STREAM_WORDS && mark_plan[c][w]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // a core reset of 128 ns loses the words under it, so only marks near its two edges are in doubt
  function automatic bit marks_clear_edges();
    for (int c = 0; c < 4; c++) begin
      if (!carrier_on[c]) begin
        continue;
      end
      for (int w = word_position[c] - 6; w <= word_position[c] + 48; w++) begin
        if ((w <= word_position[c] + 8 || w >= word_position[c] + 24) && w >= 0 && w < STREAM_WORDS
            && mark_plan[c][w]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic wait_word(int c, int target);
    while (word_position[c] < target) begin
      @(negedge clk_adc);
    end
  endtask

  task automatic wait_marks_clear(int ahead);
    @(negedge clk_adc);
    while (!marks_clear(ahead)) begin
      @(negedge clk_adc);
    end
    #(0.3);
  endtask

  localparam int PAUSED_SYMBOL = 9;
  localparam int RESET_BURST_WORD = 530;   // burst word at which the core reset starts
  localparam int RESET_LATENCY = 27;       // cycles from a symbol's last word on adc_ to its first at the port
  localparam int RESET_MARK_AHEAD = 10;    // words from the reset's start to carrier 0's next mark
  localparam int ACCESS_CYCLES = 10;       // clk_reg cycles that bound one register access

  // each reset alone in mid-traffic, an access after each, and a core reset while bins return
  task automatic test_reset_traffic();
    logic [31:0] value;
    longint      release_cycle;
    int          stagger;
    int          hold_word;
    int          last_word;
    bit          placed;
    symbols_per_carrier = 12;
    check_corrections = 1;

    // The marks are laid out so that a reset from word 530 of a burst of carrier 3 covers carrier 0's
    // next mark. The words that pass during the burst's latency and its first 530 words depend on the
    // clock ratio, so the stagger is derived from both periods. It is 144 words at 1.0 ns and 4.16 ns.
    stagger = int'($floor((SYMBOL_WORDS - RESET_MARK_AHEAD - (RESET_BURST_WORD + RESET_LATENCY) * core_period / adc_period) / 3.0));

    // the register port is held from one access before the reset, so that the access in flight has ended
    hold_word = RESET_BURST_WORD - int'($ceil(ACCESS_CYCLES * reg_period / core_period));
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + stagger * c;
      frequency_offset[c] = (c - 2) * 0.03 / FFT_SIZE;
    end
    plan_all();
    for (int c = 0; c < 4; c++) begin
      for (int w = mark_word(c, PAUSED_SYMBOL); w < mark_word(c, PAUSED_SYMBOL + 1); w++) begin
        gap_plan[c][w] = 1;
      end
    end
    power_on_reset();
    enable_loops();
    traffic_on = 1;

    // core reset late in a burst, inside the prefix correlator's second window, with bins still to come back
    placed = 0;
    last_word = mark_word(0, 5);
    while (!placed && word_position[0] < last_word) begin
      wait (burst_count[2] >= 2 && burst_active && burst_word >= hold_word || word_position[0] >= last_word);
      if (!burst_active) begin
        break;
      end
      register_hold = 1;
      wait (burst_word >= RESET_BURST_WORD || !burst_active);
      placed = burst_active && burst_word < RESET_BURST_WORD + 10 && !register_busy && marks_clear_edges();
      if (!placed) begin
        register_hold = 0;
        wait (!burst_active);
      end
    end
    if (!placed) begin
      fail($sformatf("bench: no burst before carrier 0's mark 5 had its word %0d clear of marks at the reset's edges (stagger %0d words)",
                     RESET_BURST_WORD, stagger));
    end
    release_access = 1;
    core_reset(128.0);
    release_access = 0;
    release_cycle = core_cycle;
    wait_core_cycle(release_cycle + 3500);
    for (int c = 0; c < 4; c++) begin
      expect_register(carrier_address(c, PILOT_OFFSET), 32'h0, "PILOT while old bins return");
      expect_register(carrier_address(c, INCREMENT_OFFSET), 32'h0, "INCREMENT while old bins return");
    end

    // the loops stay off until CONTROL is written again
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after rst_core_n in mid-traffic");
    write_control(32'h7);

    // adc reset in mid-symbol of every carrier
    wait_word(0, mark_word(0, 6) + 20);
    wait_marks_clear(60);
    adc_reset(128.0);

    // register port reset between accesses, then a read in its first cycle
    wait_word(0, mark_word(0, 7) + 300);
    register_read(ADDRESS_ID, value);
    register_hold = 1;
    wait (!register_busy);
    rst_reg_n = 0;
    #(128.0);
    @(negedge clk_reg);
    rst_reg_n = 1;
    first_cycle_read(ADDRESS_GAINS, GAINS_RESET, "read in the first cycle after rst_reg_n");

    // adc reset while every carrier pauses after a complete symbol, so that no word is in flight
    wait_word(3, mark_word(3, PAUSED_SYMBOL) + 60);
    adc_reset(128.0);
    wait_traffic_done(round_trip + 2000);
    check_all_sent();
    check_counters(0);
    $display("reset_traffic: %0d bursts, %0d corrections and %0d pilot measurements checked", bursts_total,
             corrections_checked, pilots_checked);
    buffer_limit();
  endtask

  // Carrier 2 alone. Its symbol waits at the port, which has read the word before the mark and 16
  // words, and an input reset falls in the pause of one symbol after it. The next symbol then fits the
  // buffer up to its word 1,024 - 576 + 16 = 464, and fft_ready returns eight words before that, so it
  // must still be sent.
  task automatic buffer_limit();
    int first;
    int release_words;
    release_words = BUFFER_WORDS - SYMBOL_WORDS + CREDITS - 8;
    carrier_on[0] = 0;
    carrier_on[1] = 0;
    carrier_on[3] = 0;
    check_corrections = 0;
    first = mark_word(2, symbols_per_carrier + 1);
    mark_plan[2][first] = 1;
    for (int w = first + SYMBOL_WORDS; w < first + 2 * SYMBOL_WORDS; w++) begin
      gap_plan[2][w] = 1;
    end
    mark_plan[2][first + 2 * SYMBOL_WORDS] = 1;
    mark_plan[2][first + 3 * SYMBOL_WORDS] = 1;
    stop_word[2] = first + 3 * SYMBOL_WORDS + 8;
    wait_word(2, first + 500);
    ready_hold = 1;
    wait_word(2, first + SYMBOL_WORDS + 100);
    adc_reset(128.0);
    wait_word(2, first + 2 * SYMBOL_WORDS + release_words);
    ready_hold = 0;
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);
  endtask

  // resets in every cycle of a register handshake and of a FIFO transfer
  task automatic test_reset_phases();
    logic [31:0] value;
    logic [31:0] gains;
    bit          done;
    int          acks;
    symbols_per_carrier = 18;
    track_loops = 0;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 144 * c;
    end
    plan_all();
    power_on_reset();
    write_control(32'h0);
    traffic_on = 1;

    // adc reset released at every phase against clk_core and at eight FIFO positions
    for (int i = 0; i < 8; i++) begin
      wait_word(0, mark_word(0, 1 + 2 * i) + 20 + 17 * i);
      wait_marks_clear(60);
      #(0.13 * i);
      adc_reset(128.0 + 0.13 * i);
    end
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);
    traffic_on = 0;

    // core reset at each core cycle of a read of ID
    for (int offset = 0; offset < transfer_cycles(); offset++) begin
      acks = acks_seen;
      fork
        begin
          register_access(0, ADDRESS_ID, '0, value, done);
          if (!done || value !== ID_VALUE) begin
            fail($sformatf("read of ID with rst_core_n %0d core cycles after the request: %h (done %0d)", offset, value,
                           done));
          end
        end
        begin
          wait (reg_req === 1'b1);
          #(offset * core_period);
          core_reset(128.0);
        end
      join
      wait (!register_busy);
      wait_core_cycles(40);
      if (acks_seen - acks != 1) begin
        fail($sformatf("%0d acknowledges around a core reset %0d core cycles into an access", acks_seen - acks, offset));
      end
    end

    // core reset at each core cycle of a write of GAINS: the write lands once or is cleared
    for (int offset = 0; offset < transfer_cycles(); offset += 3) begin
      gains = 32'h0100_0000 * (offset % 15) + 32'h0011_2233 + offset;
      fork
        register_access(1, ADDRESS_GAINS, gains, value, done);
        begin
          wait (reg_req === 1'b1);
          #(offset * core_period);
          core_reset(128.0);
        end
      join
      wait (!register_busy);
      register_read(ADDRESS_GAINS, value);
      if (value !== GAINS_RESET && value !== (gains & 32'h0FFF_FFFF)) begin
        fail($sformatf("GAINS %h after a write met rst_core_n %0d core cycles into it", value, offset));
      end
    end
    errors_write_resets();

    // register port reset at each clk_reg cycle of a write, then a read in its first cycle
    for (int offset = 0; offset < 16; offset++) begin
      register_read(ADDRESS_ID, value);
      gains = 32'h0300_0000 + 32'h0001_0101 * (offset + 1);
      fork
        register_access(1, ADDRESS_GAINS, gains, value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge clk_reg);
          #(0.7);
          rst_reg_n = 0;
          #(128.0);
          rst_reg_n = 1;
        end
      join
      first_cycle_gains(gains);
      wait (!register_busy);
      wait_core_cycles(40);
    end
  endtask

  // ERRORS WRITES ACROSS A CORE RESET
  localparam int RESET_WRITE_TRIALS = 16;

  // "mark, mark, none" 1 + (c + trial) mod 3 times on every carrier, then all wait
  task automatic reset_trains(int trial);
    int first;
    int repeats;
    for (int c = 0; c < 4; c++) begin
      first = word_position[c] + 4;
      repeats = 1 + (c + trial) % 3;
      for (int w = word_position[c]; w < first + 3 * repeats; w++) begin
        mark_plan[c][w] = (w >= first) && ((w - first) % 3 != 2);
        gap_plan[c][w] = !mark_plan[c][w];
      end
      stop_word[c] = first + 3 * repeats;
    end
    traffic_on = 1;
    wait_traffic_done(300);
    traffic_on = 0;
  endtask

  real ack_rise_ns = -1.0;

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  // A write to ERRORS c meets rst_core_n before its acknowledge, in steps across the transfer that
  // are finest near the request, before the core can have taken it. The write may be performed
  // after the reset, but it is done by its acknowledge, so the early marks and gaps sent after the
  // access must all be counted.
  task automatic errors_write_resets();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] patterns [4];
    bit          done;
    int          c;
    int          acks;
    int          in_transfer;
    int          inside_reset;
    real         transfer_ns;
    real         release_ns;
    real         after_ns;
    real         earliest;
    real         latest;
    patterns = '{32'h0000_00FF, 32'h0001_0000, 32'hFFFF_FFFF, 32'h8000_0100};

    // request to acknowledge without a reset
    register_access(1, carrier_address(0, ERRORS_OFFSET), 32'h0, value, done);
    transfer_ns = ack_rise_ns - real'(request_ps) / 1000.0;

    in_transfer = 0;
    inside_reset = 0;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int trial = 0; trial < RESET_WRITE_TRIALS; trial++) begin
      c = trial % 4;
      data = patterns[(trial / 4 + c) % 4];
      acks = acks_seen;
      fork
        register_access(1, carrier_address(c, ERRORS_OFFSET), data, value, done);
        begin
          wait (reg_req === 1'b1);
          #(transfer_ns * trial * trial / (RESET_WRITE_TRIALS * RESET_WRITE_TRIALS));
          if (reg_req === 1'b1 && reg_ack === 1'b0) begin
            in_transfer++;
          end
          core_reset(128.0 + 64.0 * (trial % 3));
          release_ns = $realtime;
        end
      join
      wait (!register_busy);
      if (!done || acks_seen - acks != 1) begin
        fail($sformatf("%0d acknowledges for a write of %h to ERRORS %0d that met rst_core_n (done %0d)", acks_seen - acks,
                       data, c, done));
      end else if (ack_rise_ns < release_ns) begin
        inside_reset++;
      end else begin
        after_ns = ack_rise_ns - release_ns;
        earliest = (after_ns < earliest) ? after_ns : earliest;
        latest = (after_ns > latest) ? after_ns : latest;
      end

      // the input FIFOs leave reset some clk_adc cycles after rst_core_n, and words before are lost
      wait_core_cycles(100);
      reset_trains(trial);
      check_counters(0);
    end
    if (in_transfer != RESET_WRITE_TRIALS) begin
      fail($sformatf("bench: %0d of %0d core resets met a write to ERRORS before its acknowledge", in_transfer,
                     RESET_WRITE_TRIALS));
    end
    $display("errors writes across rst_core_n: %0d in mid-transfer (%0.1f ns without a reset), %0d acknowledged inside the reset, the others %0.1f to %0.1f ns after it",
             in_transfer, transfer_ns, inside_reset, earliest, latest);
  endtask

  // the read after a bus-side reset sees GAINS itself, old or new, never a stale read word
  task automatic first_cycle_gains(logic [31:0] gains);
    logic [31:0] value;
    bit          done;
    register_access(0, ADDRESS_GAINS, '0, value, done);
    if (!done || value[31:28] !== 4'h0 || (value[27:24] !== 4'h3 && value !== GAINS_RESET)) begin
      fail($sformatf("read after rst_reg_n returns %h (done %0d), expected GAINS", value, done));
    end
  endtask

  // random start state, every reset at its minimum length alone and together, no traffic
  task automatic test_reset_idle();
    logic [31:0] value;
    logic [31:0] written [4];
    bit          done;
    power_on_reset();
    read_every_register("after the first reset");
    random_writes(written);

    // all three together
    rst_core_n = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
    #(128.0);
    rst_core_n = 1;
    rst_adc_n = 1;
    rst_reg_n = 1;
    check_release_strobe();
    bins_open_cycle = core_cycle + 4096;
    read_every_register("after all three resets");

    // rst_reg_n and rst_adc_n alone keep the register file
    random_writes(written);
    rst_reg_n = 0;
    #(128.0);
    rst_reg_n = 1;
    expect_register(ADDRESS_CONTROL, written[0], "CONTROL after rst_reg_n");
    expect_register(ADDRESS_GAINS, written[1], "GAINS after rst_reg_n");
    rst_adc_n = 0;
    #(128.0);
    rst_adc_n = 1;
    wait_core_cycles(50);
    expect_register(ADDRESS_CONTROL, written[0], "CONTROL after rst_adc_n");
    expect_register(ADDRESS_RATE, written[2], "RATE after rst_adc_n");
    expect_register(carrier_address(3, INCREMENT_OFFSET), written[3], "INCREMENT after rst_adc_n");

    // rst_core_n alone
    core_reset(128.0);
    wait_core_cycles(50);
    read_every_register("after rst_core_n alone");
    if (rate_changes == 0) begin
      fail("random register writes never moved rate_word");
    end

    // shift mode entered in mid-burst with rate_strobe high, and again with reg_ack high
    carrier_on[1] = 0;
    carrier_on[2] = 0;
    carrier_on[3] = 0;
    track_loops = 0;
    plan_marks(0, 2);
    traffic_on = 1;
    wait (burst_active && burst_word > 200);
    fork
      register_access(1, ADDRESS_RATE, 32'h0000_0ACE, value, done);
    join_none
    @(posedge clk_core iff rate_strobe === 1'b1);
    #(0.1);
    shift_hold("a burst and a rate_strobe pulse");
    all_resets();
    wait (!register_busy);
    @(negedge clk_reg);
    reg_addr = ADDRESS_ID;
    reg_write = 0;
    reg_req = 1;
    @(posedge clk_reg iff reg_ack === 1'b1);
    #(0.1);
    shift_hold("an acknowledged read");
    reg_req = 0;
    all_resets();
    read_every_register("after shift");
  endtask

  // while shifting, fft_valid, rate_strobe and reg_ack stay low
  task automatic shift_hold(string what);
    shift_mode = 1;
    test_mode = 1;
    scan_en = 1;
    for (int i = 0; i < 200; i++) begin
      #(0.5);
      if (fft_valid !== 1'b0 || rate_strobe !== 1'b0 || reg_ack !== 1'b0) begin
        fail($sformatf("in shift after %s: fft_valid %b rate_strobe %b reg_ack %b", what, fft_valid, rate_strobe,
                       reg_ack));
        break;
      end
    end
  endtask

  // the state after shift is undefined until all three resets have acted
  task automatic all_resets();
    traffic_on = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
    rst_core_n = 0;
    reg_req = 0;
    #(1.0);
    scan_en = 0;
    test_mode = 0;
    core_reset(128.0);
    rst_adc_n = 1;
    rst_reg_n = 1;
    wait_core_cycles(20);
    shift_mode = 0;
  endtask

  task automatic random_writes(output logic [31:0] written [4]);
    written[0] = 32'(1 + random_next() % 7);    // never the reset value
    written[1] = random_next() & 32'h0FFF_FFFF;
    written[2] = random_next() & 32'h00FF_FFFF;
    written[3] = random_next();
    register_write(ADDRESS_CONTROL, written[0]);
    register_write(ADDRESS_GAINS, written[1]);
    register_write(ADDRESS_RATE, written[2]);
    for (int c = 0; c < 4; c++) begin
      register_write(carrier_address(c, INCREMENT_OFFSET), written[3]);
    end
  endtask

  // RESETS AT THE EDGES OF TRANSFERS
  // clears the bench for a second run in the same simulation, and leaves all three resets asserted
  task automatic restart_bench();
    traffic_on = 0;
    wait_core_cycles(200);
    wait (!register_busy);
    register_hold = 0;
    core_epoch++;
    if (burst_active) begin
      burst_cut_allowed = 1;
    end
    return_head = return_tail;
    return_pair = 0;
    start_defaults();
  endtask

  // Returns when a reset of 128 ns must start to end 0.3 ns after carrier c's word w is put on adc_,
  // so that w is the first word sampled after the reset.
  task automatic wait_reset_before_word(int c, int w);
    real presented;
    @(negedge clk_adc);
    #(0.3);
    presented = $realtime - 0.3 + (w - word_position[c] + 1) * adc_period;
    if (presented - 128.0 < $realtime) begin
      fail($sformatf("bench: word %0d of carrier %0d is too close for a reset to end on it", w, c));
      return;
    end
    #(presented + 0.3 - 128.0 - $realtime);
  endtask

  task automatic wait_marks_clear_edges();
    @(negedge clk_adc);
    while (!marks_clear_edges()) begin
      @(negedge clk_adc);
    end
  endtask

  // a request raised in the step in which a reset ends, so that the first clk_reg edge after it sees it
  task automatic first_edge_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          done;
    if (register_busy || reg_ack !== 1'b0) begin
      fail($sformatf("bench: the register port was busy when %s was due", what));
    end
    fork
      begin
        register_access(0, address, '0, value, done, 1, 1);
        register_hold = 0;
        if (!done || value !== expected) begin
          fail($sformatf("%s: 0x%03h reads %h (done %0d), expected %h", what, address, value, done, expected));
        end
      end
    join_none
  endtask

  // a sample word and a register read in the first cycle after each reset ends
  task automatic test_reset_entry();
    logic [31:0] value;
    int          word;
    symbols_per_carrier = 10;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 144 * c;
      frequency_offset[c] = (c - 2) * 0.03 / FFT_SIZE;
    end
    track_loops = 0;
    plan_all();
    power_on_reset();
    write_control(32'h0);
    register_write(carrier_address(3, INCREMENT_OFFSET), 32'h0123_4567);
    increment_next[3] = 32'h0123_4567;
    traffic_on = 1;

    // rst_adc_n ends as carrier 1 puts a mark on adc_, so that its symbol is never sent
    word = mark_word(1, 3);
    wait_word(1, word - 40);
    wait_reset_before_word(1, word);
    adc_reset(128.0);
    wait_core_cycles(20);
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_adc_n");
    expect_register(carrier_address(3, INCREMENT_OFFSET), 32'h0123_4567, "INCREMENT after rst_adc_n");

    // rst_core_n ends as carrier 2 puts a mark on adc_ and a read of CONTROL is raised
    word = mark_word(2, 5);
    wait_word(2, word - 40);
    wait_reset_before_word(2, word);
    core_reset(128.0);
    first_edge_read(ADDRESS_CONTROL, CONTROL_RESET, "read raised as rst_core_n ends");
    wait_core_cycles(1);
    wait (!register_busy);

    // rst_reg_n after a read of ID, and a read of GAINS raised as it ends
    register_read(ADDRESS_ID, value);
    register_hold = 1;
    wait (!register_busy);
    @(negedge clk_reg);
    rst_reg_n = 0;
    #(128.0);
    rst_reg_n = 1;
    first_edge_read(ADDRESS_GAINS, GAINS_RESET, "read raised as rst_reg_n ends");

    wait_traffic_done(round_trip + 2000);
    check_all_sent();
    check_counters(0);
    $display("reset_entry: %0d bursts, %0d register accesses", bursts_total, acks_seen);
  endtask

  // input and core resets at each core cycle of the FIFO transfers, and resets in each cycle of a handshake
  task automatic test_reset_crossings();
    logic [31:0] value;
    logic [31:0] gains;
    bit          done;
    int          acks;
    symbols_per_carrier = 34;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 144 * c;
    end
    plan_all();
    power_on_reset();
    write_control(32'h0);
    traffic_on = 1;

    // eight starts half a core cycle apart across one clk_adc cycle, at eight FIFO positions, for each reset
    for (int i = 0; i < 16; i++) begin
      wait_word(0, mark_word(0, 1 + 2 * i) + 20 + 17 * (i % 8));
      if (i < 8) begin
        wait_marks_clear(60);
      end else begin
        wait_marks_clear_edges();
      end
      @(posedge clk_adc);
      #(0.01 + 0.52 * (i % 8));
      if (i < 8) begin
        adc_reset(128.0);
      end else begin
        core_reset(128.0);
      end
    end
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);
    traffic_on = 0;

    // core reset at each core cycle of a write of GAINS: the write lands once or is cleared
    for (int offset = 0; offset < transfer_cycles(); offset++) begin
      acks = acks_seen;
      gains = 32'h0200_0000 + 32'h0001_0203 * (offset + 1);
      fork
        register_access(1, ADDRESS_GAINS, gains, value, done);
        begin
          wait (reg_req === 1'b1);
          #(offset * core_period);
          core_reset(128.0);
        end
      join
      wait (!register_busy);
      wait_core_cycles(40);
      if (acks_seen - acks != 1) begin
        fail($sformatf("%0d acknowledges for a write met by rst_core_n %0d core cycles into it", acks_seen - acks, offset));
      end
      register_read(ADDRESS_GAINS, value);
      if (value !== GAINS_RESET && value !== gains) begin
        fail($sformatf("GAINS %h after a write of %h met rst_core_n %0d core cycles into it", value, gains, offset));
      end
    end

    // register port reset at each clk_reg cycle of a read of ID, then a read of GAINS raised as it ends
    gains = 32'h0155_AA33;
    register_write(ADDRESS_GAINS, gains);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          register_access(0, ADDRESS_ID, '0, value, done);
          if (done && value !== ID_VALUE) begin
            fail($sformatf("read of ID met by rst_reg_n %0d cycles into it returns %h", offset, value));
          end
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge clk_reg);
          #(0.7);
          rst_reg_n = 0;
          #(128.0);
          rst_reg_n = 1;
        end
      join
      first_edge_read(ADDRESS_GAINS, gains, $sformatf("read raised as rst_reg_n ends, %0d cycles into a read", offset));
      wait_core_cycles(2);
      wait (!register_busy);
      wait_core_cycles(40);
    end
    $display("reset_crossings: %0d bursts, %0d register accesses", bursts_total, acks_seen);
  endtask

  // From the start state: rst_reg_n alone, then rst_core_n alone, each for 128 ns, then traffic through
  // the input side that only rst_core_n has cleared, rst_adc_n alone in it, and all three together.
  task automatic test_reset_alone();
    symbols_per_carrier = 5;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 144 * c;
    end
    plan_all();
    rst_core_n = 1;
    rst_adc_n = 1;
    #(128.0);
    rst_reg_n = 1;
    repeat (20) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low after rst_reg_n alone");
      end
    end

    core_reset(128.0);
    first_edge_read(ADDRESS_CONTROL, CONTROL_RESET, "read raised as rst_core_n ends after a start with no core reset");
    monitors_on = 1;
    wait_core_cycles(2);
    wait (!register_busy);
    wait_core_cycles(50);
    read_every_register("after rst_core_n alone");

    traffic_on = 1;
    wait_word(0, mark_word(0, 2) + 100);
    wait_marks_clear(60);
    adc_reset(128.0);
    wait_traffic_done(3000);
    check_all_sent();
    check_counters(0);
    if (bursts_total < 4 * (symbols_per_carrier - 2)) begin
      fail($sformatf("only %0d bursts after the resets alone", bursts_total));
    end

    restart_bench();
    power_on_reset();
    read_every_register("after all three resets together");
  endtask

  // LOOPS AFTER A CORE RESET
  localparam int LOOPS_OFF_BURSTS = 18;     // past SETTLED_BURSTS, so that the rate loop could act

  // rst_core_n alone in mid-traffic leaves every loop off. Over the next bursts the prefix estimates
  // settle and the injected drift turns the pilots, yet neither the increments nor the rate word may
  // move until CONTROL is written. After the write the corrections must follow the estimates again.
  task automatic test_reset_loops();
    longint release_cycle;
    longint write_cycle;
    int     changes;
    bit     settled;
    bit     moved;
    symbols_per_carrier = 30;
    check_corrections = 1;
    drift = 30.0e-6;
    for (int c = 0; c < 4; c++) begin
      first_mark[c] = 4 + 144 * c;
      frequency_offset[c] = (c - 1.5) * 0.02 / FFT_SIZE;
    end
    plan_all();
    power_on_reset();
    enable_loops();
    traffic_on = 1;

    // core reset between marks, with a read of CONTROL in its first cycle
    wait_word(0, mark_word(0, 3) + 200);
    register_hold = 1;
    wait (!register_busy);
    wait_marks_clear_edges();
    release_access = 1;
    core_reset(128.0);
    release_access = 0;
    release_cycle = core_cycle;

    // loops off
    for (int c = 0; c < 4; c++) begin
      wait (burst_count[c] >= LOOPS_OFF_BURSTS);
    end
    settled = 0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < burst_count[c]; k++) begin
        if (record_increment[c][k] !== 32'h0) begin
          fail($sformatf("carrier %0d burst %0d after rst_core_n used INCREMENT %h with the loops off", c, k,
                         record_increment[c][k]));
          break;
        end
      end
      settled = settled || run_settled(c, burst_count[c] - 3);
    end
    for (int i = 0; i < rate_changes; i++) begin
      if (rate_change_cycle[i] > release_cycle) begin
        fail($sformatf("rate_word moved to %h with the loops off after rst_core_n", rate_change_value[i]));
        break;
      end
    end
    if (!settled) begin
      fail("bench: no carrier settled with the loops off, so the rate loop was never due");
    end
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL with the loops off");

    // loops on again
    write_cycle = core_cycle;
    write_control(32'h7);
    wait_traffic_done(4000);
    check_all_sent();
    check_counters(0);
    changes = 0;
    for (int i = 0; i < rate_changes; i++) begin
      changes += (rate_change_cycle[i] > write_cycle);
    end
    for (int c = 0; c < 4; c++) begin
      moved = 0;
      for (int k = 0; k < burst_count[c] && k < RECORD_DEPTH; k++) begin
        moved = moved || (record_increment[c][k] !== 32'h0);
      end
      if (!moved) begin
        fail($sformatf("carrier %0d INCREMENT never moved after CONTROL turned the loops on", c));
      end
    end
    if (changes == 0) begin
      fail("rate_word never moved after CONTROL turned the loops on");
    end
    $display("reset_loops: %0d bursts of each carrier with the loops off, then %0d rate_word changes with them on, %0d corrections checked and %0d skipped around CONTROL writes",
             LOOPS_OFF_BURSTS, changes, corrections_checked, control_unknown);
  endtask

endmodule
