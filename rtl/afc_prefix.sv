// Cyclic prefix correlator over PREFIX_OFFSETS timing offsets.
module afc_prefix #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rotated_valid,
  input  logic [47:0] rotated_data,
  input  logic [1:0]  rotated_carrier,
  input  logic [1:0]  rotated_sequence,
  input  logic        rotated_first,
  input  logic        rotated_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rotated_send,
  input  logic        rotated_mark,
  input  logic        rotated_fill,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rotated_present,
  output logic        prefix_valid,
  output logic [1:0]  prefix_carrier,
  output logic [1:0]  prefix_sequence,
  output logic        prefix_found,
  output logic [4:0]  prefix_offset,
  output logic [31:0] prefix_real,
  output logic [31:0] prefix_imag
);

  localparam int N = PREFIX_OFFSETS;
  localparam int STORE_WORDS = 64 + N / 2;           // words -N/4 .. 63+N/4
  localparam logic [9:0] STORE_END = 10'(STORE_WORDS);
  localparam logic [9:0] LAST_COUNT = 10'(575 + N / 2); // word 575+N/4 counted from word -N/4
  localparam logic signed [9:0] HALF = 10'(N / 2);

  // BURST POSITION
  // Words are counted from the first word of the burst (word -N/4). Counts 0 to STORE_WORDS-1
  // enter the store, and from count 512 each word pairs with the store's oldest word.
  logic       in_burst;
  logic [9:0] word_count;
  logic       word_taken;
  logic [9:0] word_index;
  logic       word_store;
  logic       word_pair;
  logic       word_end;

  assign word_taken = rotated_valid & (rotated_first | in_burst);
  assign word_index = rotated_first ? 10'd0 : word_count;
  assign word_store = word_taken & (word_index < STORE_END);
  assign word_pair  = word_taken & word_index[9] & (word_index <= LAST_COUNT);
  assign word_end   = word_taken & (word_index == LAST_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst   <= 1'b0;
      word_count <= '0;
    end else if (word_taken) begin
      in_burst   <= !(rotated_last | word_end);
      word_count <= word_index + 10'd1;
    end
  end

  // Carrier and sequence of the finished burst
  logic [1:0] burst_carrier;
  logic [1:0] burst_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_carrier  <= '0;
      burst_sequence <= '0;
    end else if (word_end) begin
      burst_carrier  <= rotated_carrier;
      burst_sequence <= rotated_sequence;
    end
  end

  // PREFIX STORE
  // One word longer than the prefix span, so that the newest word (entry 0) and the word
  // 512 earlier (entry STORE_WORDS) are both held after the shift.
  logic                            store_shift;
  logic                            store_clock;
  logic [STORE_WORDS:0][47:0]      store;

  assign store_shift = word_store | word_pair;

  afc_clock_gate u_store_gate (
    .clock       (clk),
    .enable      (store_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store <= {store[STORE_WORDS-1:0], rotated_data};
  end

  // WORD CONTROL PIPELINE
  // Stage 1 is the store, stage 3 the lane products, stage 4 the shared addends, and the
  // sums update at the end of stage 4. The window index n0 is the sample number of lane 0
  // for a stored word and of its earlier partner for a paired word.
  logic signed [9:0] word_n0;

  assign word_n0 = signed'({word_index[8:0], 1'b0}) - HALF;

  logic              stage1_valid;
  logic              stage1_pair;
  logic              stage1_begin;
  logic              stage1_clear;
  logic              stage1_end;
  logic              stage1_present;
  logic signed [9:0] stage1_n0;
  logic              stage2_valid;
  logic              stage2_pair;
  logic              stage2_begin;
  logic              stage2_clear;
  logic              stage2_end;
  logic              stage2_present;
  logic signed [9:0] stage2_n0;
  logic              stage3_valid;
  logic              stage3_pair;
  logic              stage3_begin;
  logic              stage3_clear;
  logic              stage3_end;
  logic              stage3_present;
  logic signed [9:0] stage3_n0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_pair    <= 1'b0;
      stage1_begin   <= 1'b0;
      stage1_clear   <= 1'b0;
      stage1_end     <= 1'b0;
      stage1_present <= 1'b0;
      stage1_n0      <= '0;
      stage2_valid   <= 1'b0;
      stage2_pair    <= 1'b0;
      stage2_begin   <= 1'b0;
      stage2_clear   <= 1'b0;
      stage2_end     <= 1'b0;
      stage2_present <= 1'b0;
      stage2_n0      <= '0;
      stage3_valid   <= 1'b0;
      stage3_pair    <= 1'b0;
      stage3_begin   <= 1'b0;
      stage3_clear   <= 1'b0;
      stage3_end     <= 1'b0;
      stage3_present <= 1'b0;
      stage3_n0      <= '0;
    end else begin
      stage1_valid   <= store_shift;
      stage1_pair    <= word_pair;
      stage1_begin   <= word_taken & rotated_first;
      stage1_clear   <= word_pair & (word_index[8:0] == 9'd0);
      stage1_end     <= word_end;
      stage1_present <= rotated_present;
      stage1_n0      <= word_n0;
      stage2_valid   <= stage1_valid;
      stage2_pair    <= stage1_pair;
      stage2_begin   <= stage1_begin;
      stage2_clear   <= stage1_clear;
      stage2_end     <= stage1_end;
      stage2_present <= stage1_present;
      stage2_n0      <= stage1_n0;
      stage3_valid   <= stage2_valid;
      stage3_pair    <= stage2_pair;
      stage3_begin   <= stage2_begin;
      stage3_clear   <= stage2_clear;
      stage3_end     <= stage2_end;
      stage3_present <= stage2_present;
      stage3_n0      <= stage2_n0;
    end
  end

  // LANE PRODUCTS
  logic signed [24:0] first_real;
  logic signed [24:0] first_imag;
  logic [24:0]        first_energy;
  logic signed [24:0] second_real;
  logic signed [24:0] second_imag;
  logic [24:0]        second_energy;

  afc_prefix_lane u_lane_first (
    .clk            (clk),
    .later_sample   (store[0][23:0]),
    .earlier_sample (store[STORE_WORDS][23:0]),
    .product_real   (first_real),
    .product_imag   (first_imag),
    .energy         (first_energy)
  );

  afc_prefix_lane u_lane_second (
    .clk            (clk),
    .later_sample   (store[0][47:24]),
    .earlier_sample (store[STORE_WORDS][47:24]),
    .product_real   (second_real),
    .product_imag   (second_imag),
    .energy         (second_energy)
  );

  // SHARED ADDENDS
  logic signed [25:0] addend_first_real;
  logic signed [25:0] addend_first_imag;
  logic [25:0]        addend_first_energy;
  logic signed [25:0] addend_second_real;
  logic signed [25:0] addend_second_imag;
  logic [25:0]        addend_second_energy;
  logic signed [25:0] addend_both_real;
  logic signed [25:0] addend_both_imag;
  logic [25:0]        addend_both_energy;
  logic signed [25:0] first_real_wide;
  logic signed [25:0] first_imag_wide;
  logic signed [25:0] second_real_wide;
  logic signed [25:0] second_imag_wide;

  assign first_real_wide  = 26'(first_real);
  assign first_imag_wide  = 26'(first_imag);
  assign second_real_wide = 26'(second_real);
  assign second_imag_wide = 26'(second_imag);

  always_ff @(posedge clk) begin
    addend_first_real    <= first_real_wide;
    addend_first_imag    <= first_imag_wide;
    addend_first_energy  <= {1'b0, first_energy};
    addend_second_real   <= second_real_wide;
    addend_second_imag   <= second_imag_wide;
    addend_second_energy <= {1'b0, second_energy};
    addend_both_real     <= first_real_wide + second_real_wide;
    addend_both_imag     <= first_imag_wide + second_imag_wide;
    addend_both_energy   <= {1'b0, first_energy} + {1'b0, second_energy};
  end

  // WINDOW MASKS
  // Offset d takes sample n when d <= n <= d+127. A word marks its offsets invalid when it
  // was not received, whether it enters the store or pairs with a stored word.
  logic [N-1:0] take_first;
  logic [N-1:0] take_second;
  logic [N-1:0] take_both;
  logic [N-1:0] sum_enable;
  logic [N-1:0] offset_drop;
  logic         sum_clear;
  logic         burst_begin;
  logic         burst_end;

  for (genvar offset = 0; offset < N; offset++) begin : gen_mask
    localparam logic signed [9:0] D = 10'(offset - N / 2);
    localparam logic signed [9:0] D_LAST = 10'(offset - N / 2 + 127);

    logic first_inside;
    logic second_inside;

    assign first_inside  = (stage3_n0 >= D) && (stage3_n0 <= D_LAST);
    assign second_inside = (stage3_n0 >= D - 10'sd1) && (stage3_n0 <= D_LAST - 10'sd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_first[offset]  <= 1'b0;
        take_second[offset] <= 1'b0;
        take_both[offset]   <= 1'b0;
        sum_enable[offset]  <= 1'b0;
        offset_drop[offset] <= 1'b0;
      end else begin
        take_first[offset]  <= stage3_pair & first_inside & !second_inside;
        take_second[offset] <= stage3_pair & !first_inside & second_inside;
        take_both[offset]   <= stage3_pair & first_inside & second_inside;
        sum_enable[offset]  <= stage3_pair & (first_inside | second_inside | stage3_clear);
        offset_drop[offset] <= stage3_valid & !stage3_present & (first_inside | second_inside);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_clear   <= 1'b0;
      burst_begin <= 1'b0;
      burst_end   <= 1'b0;
    end else begin
      sum_clear   <= stage3_clear;
      burst_begin <= stage3_begin;
      burst_end   <= stage3_end;
    end
  end

  // OFFSET SUMS
  logic [32*N-1:0] sum_real;
  logic [32*N-1:0] sum_imag;
  logic [32*N-1:0] sum_energy;

  for (genvar offset = 0; offset < N; offset++) begin : gen_offset
    afc_prefix_accumulator u_sum (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (sum_enable[offset]),
      .clear         (sum_clear),
      .take_first    (take_first[offset]),
      .take_second   (take_second[offset]),
      .take_both     (take_both[offset]),
      .first_real    (addend_first_real),
      .first_imag    (addend_first_imag),
      .first_energy  (addend_first_energy),
      .second_real   (addend_second_real),
      .second_imag   (addend_second_imag),
      .second_energy (addend_second_energy),
      .both_real     (addend_both_real),
      .both_imag     (addend_both_imag),
      .both_energy   (addend_both_energy),
      .sum_real      (sum_real[32*offset +: 32]),
      .sum_imag      (sum_imag[32*offset +: 32]),
      .sum_energy    (sum_energy[32*offset +: 32])
    );
  end

  // OFFSET VALID FLAGS
  // The next burst's first word can reset these flags a few cycles after this burst ends,
  // so the search takes its own copy when it starts.
  logic [N-1:0] offset_valid;
  logic         search_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= '0;
      search_start <= 1'b0;
    end else begin
      offset_valid <= (burst_begin ? '1 : offset_valid) & ~offset_drop;
      search_start <= burst_end;
    end
  end

  // PEAK SEARCH
  // The search takes 3N+9 cycles and the sums are next written by the following burst's word
  // 512-N/4, at least 512 cycles after this burst's last word, so one set of sums serves.
  afc_prefix_search #(
    .PREFIX_OFFSETS (N)
  ) u_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (search_start),
    .offset_valid    (offset_valid),
    .burst_carrier   (burst_carrier),
    .burst_sequence  (burst_sequence),
    .sum_real        (sum_real),
    .sum_imag        (sum_imag),
    .sum_energy      (sum_energy),
    .prefix_valid    (prefix_valid),
    .prefix_carrier  (prefix_carrier),
    .prefix_sequence (prefix_sequence),
    .prefix_found    (prefix_found),
    .prefix_offset   (prefix_offset),
    .prefix_real     (prefix_real),
    .prefix_imag     (prefix_imag)
  );

endmodule
