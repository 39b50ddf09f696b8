// Framing and write staging of one carrier's circular symbol buffer.
module afc_buffer_carrier #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ARRIVING WORDS
  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic        word_mark,
  input  logic        word_gap,

  // PROTECTED REGION
  input  logic        protect_valid,
  input  logic [9:0]  protect_address,

  // COMPLETE SYMBOL
  output logic        symbol_complete,
  output logic        pending_valid,
  output logic [9:0]  pending_address,     // first word read, N/4 before the mark
  output logic        pending_fill,
  output logic [2:0]  pending_before,      // words before the mark that are present
  input  logic        pending_take,
  output logic [2:0]  post_written,        // words after the symbol written so far

  // WRITE REQUEST
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [47:0] write_data,
  input  logic        write_grant,

  // EVENTS
  output logic        event_symbol,
  output logic        event_early,
  output logic        event_excess,
  output logic        event_gap,
  output logic        event_drop
);

  localparam int EDGE_WORDS = PREFIX_OFFSETS / 4;
  localparam logic [2:0] EDGE_COUNT = 3'(EDGE_WORDS);
  localparam logic [9:0] LAST_WORD = 10'd575;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SYMBOL = 2'd1;
  localparam logic [1:0] STATE_AFTER  = 2'd2;
  localparam logic [1:0] STATE_EXCESS = 2'd3;

  // FRAMING STATE
  logic [1:0] state;
  logic [9:0] write_pointer;
  logic [9:0] symbol_count;
  logic [9:0] symbol_start;
  logic       symbol_fill;
  logic [2:0] symbol_before;
  logic       fill_next;
  logic [2:0] run_count;          // stored words in one unbroken run, saturating
  logic       post_open;
  logic [2:0] post_seen;

  // ARRIVAL DECISIONS
  logic in_symbol;
  logic after_symbol;
  logic in_excess;
  logic collide;
  logic store;
  logic start_symbol;
  logic complete_now;
  logic early_now;
  logic gap_now;
  logic excess_now;
  logic drop_now;
  logic post_word;
  logic [1:0] state_next;

  assign in_symbol    = state == STATE_SYMBOL;
  assign after_symbol = state == STATE_AFTER;
  assign in_excess    = state == STATE_EXCESS;
  assign collide      = protect_valid & (write_pointer == protect_address);
  assign store        = word_valid & ~collide;
  assign start_symbol = store & word_mark;
  assign complete_now = store & ~word_mark & ~word_gap & in_symbol & (symbol_count == LAST_WORD);
  assign early_now    = word_valid & word_mark & ~word_gap & in_symbol;
  assign gap_now      = word_valid & word_gap & (in_symbol | after_symbol | in_excess);
  assign excess_now   = word_valid & ~word_mark & ~word_gap & after_symbol;
  assign drop_now     = word_valid & collide & (word_mark | (in_symbol & ~word_gap));
  assign post_word    = store & ~word_gap & post_open & (post_seen != EDGE_COUNT);

  always_comb begin
    state_next = state;
    if (word_valid) begin
      if (word_mark) begin
        state_next = collide ? STATE_IDLE : STATE_SYMBOL;
      end else if (word_gap) begin
        state_next = STATE_IDLE;
      end else if (in_symbol) begin
        if (collide) begin
          state_next = STATE_IDLE;
        end else if (symbol_count == LAST_WORD) begin
          state_next = STATE_AFTER;
        end
      end else if (after_symbol) begin
        state_next = STATE_EXCESS;
      end
    end
  end

  assign symbol_complete = complete_now;

  // FRAMING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      write_pointer <= '0;
      symbol_count  <= '0;
      symbol_start  <= '0;
      symbol_fill   <= 1'b1;
      symbol_before <= '0;
      fill_next     <= 1'b1;
      run_count     <= '0;
      post_open     <= 1'b0;
      post_seen     <= '0;
    end else begin
      state <= state_next;

      if (store) begin
        write_pointer <= write_pointer + 10'd1;
      end

      // run of stored words
      if (word_valid) begin
        if (!store) begin
          run_count <= '0;
        end else if (word_gap) begin
          run_count <= 3'd1;
        end else if (run_count != EDGE_COUNT) begin
          run_count <= run_count + 3'd1;
        end
      end

      // symbol in progress
      if (start_symbol) begin
        symbol_count  <= 10'd1;
        symbol_start  <= write_pointer;
        symbol_fill   <= fill_next | word_gap | in_symbol;
        symbol_before <= word_gap ? 3'd0 : run_count;
      end else if (store & in_symbol) begin
        symbol_count <= symbol_count + 10'd1;
      end

      // fill-only flag for the next symbol
      if (start_symbol) begin
        fill_next <= 1'b0;
      end else if (excess_now | drop_now | (word_valid & word_gap)) begin
        fill_next <= 1'b1;
      end

      // words after the last complete symbol
      if (complete_now) begin
        post_open <= 1'b1;
        post_seen <= '0;
      end else if (word_valid & (word_gap | collide)) begin
        post_open <= 1'b0;
      end else if (post_word) begin
        post_seen <= post_seen + 3'd1;
      end
    end
  end

  // PENDING SYMBOL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_address <= '0;
      pending_fill    <= 1'b0;
      pending_before  <= '0;
    end else begin
      if (pending_take) begin
        pending_valid <= 1'b0;
      end
      if (complete_now) begin
        pending_valid   <= 1'b1;
        pending_address <= symbol_start - 10'(EDGE_WORDS);
        pending_fill    <= symbol_fill;
        pending_before  <= symbol_before;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_symbol <= 1'b0;
      event_early  <= 1'b0;
      event_excess <= 1'b0;
      event_gap    <= 1'b0;
      event_drop   <= 1'b0;
    end else begin
      event_symbol <= complete_now;
      event_early  <= early_now;
      event_excess <= excess_now;
      event_gap    <= gap_now;
      event_drop   <= drop_now;
    end
  end

  // WRITE STAGING
  // Two entries with the head always in entry 0, so the bank registers load straight from it.
  logic        head_valid;
  logic        next_valid;
  logic        head_post;
  logic [9:0]  head_address;
  logic [47:0] head_data;
  logic        next_post;
  logic [9:0]  next_address;
  logic [47:0] next_data;
  logic        head_from_word;
  logic        head_from_next;
  logic        next_from_word;
  logic        head_clock;
  logic        next_clock;

  assign head_from_next = write_grant & next_valid;
  assign head_from_word = store & (~head_valid | (write_grant & ~next_valid));
  assign next_from_word = store & head_valid & (~write_grant | next_valid);

  afc_clock_gate u_head_gate (
    .clock       (clk),
    .enable      (head_from_word | head_from_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  afc_clock_gate u_next_gate (
    .clock       (clk),
    .enable      (next_from_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_next) begin
      head_post    <= next_post;
      head_address <= next_address;
      head_data    <= next_data;
    end else begin
      head_post    <= post_word;
      head_address <= write_pointer;
      head_data    <= word_data;
    end
  end

  always_ff @(posedge next_clock) begin
    next_post    <= post_word;
    next_address <= write_pointer;
    next_data    <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~write_grant) | next_valid | store;
      next_valid <= store ? (head_valid & (~write_grant | next_valid)) : (next_valid & ~write_grant);
    end
  end

  assign write_request = head_valid;
  assign write_address = head_address;
  assign write_data    = head_data;

  // post words counted once they reach the bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_written <= '0;
    end else if (complete_now) begin
      post_written <= '0;
    end else if (write_grant & head_post) begin
      post_written <= post_written + 3'd1;
    end
  end

endmodule
