// Peak search over the offset sums with one shared squaring pipeline.
module afc_prefix_search #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [PREFIX_OFFSETS-1:0]    offset_valid,
  input  logic [1:0]                   burst_carrier,
  input  logic [1:0]                   burst_sequence,
  input  logic [32*PREFIX_OFFSETS-1:0] sum_real,
  input  logic [32*PREFIX_OFFSETS-1:0] sum_imag,
  input  logic [32*PREFIX_OFFSETS-1:0] sum_energy,
  output logic                         prefix_valid,
  output logic [1:0]                   prefix_carrier,
  output logic [1:0]                   prefix_sequence,
  output logic                         prefix_found,
  output logic [4:0]                   prefix_offset,
  output logic [31:0]                  prefix_real,
  output logic [31:0]                  prefix_imag
);

  localparam int N = PREFIX_OFFSETS;
  localparam logic [4:0] LAST_INDEX = 5'(N - 1);
  localparam logic [4:0] HALF = 5'(N / 2);

  // Step kinds: the square of a, of b and of h for one offset, then the read of the
  // peak's real and imaginary sums.
  localparam logic [2:0] KIND_A = 3'd0;
  localparam logic [2:0] KIND_B = 3'd1;
  localparam logic [2:0] KIND_H = 3'd2;
  localparam logic [2:0] KIND_REAL = 3'd3;
  localparam logic [2:0] KIND_IMAG = 3'd4;

  // ISSUE SEQUENCE
  logic       issue_active;
  logic [4:0] issue_index;
  logic [2:0] issue_kind;
  logic       read_real;
  logic       read_imag;
  logic       search_done;
  logic [4:0] best_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index  <= '0;
      issue_kind   <= KIND_A;
      read_imag    <= 1'b0;
    end else begin
      read_imag <= read_real;
      if (start) begin
        issue_active <= 1'b1;
        issue_index  <= '0;
        issue_kind   <= KIND_A;
      end else if (issue_active) begin
        if (issue_kind == KIND_H) begin
          issue_kind  <= KIND_A;
          issue_index <= issue_index + 5'd1;
          if (issue_index == LAST_INDEX) begin
            issue_active <= 1'b0;
          end
        end else begin
          issue_kind <= issue_kind + 3'd1;
        end
      end
    end
  end

  assign read_real = search_done;

  // OPERAND REGISTER
  // The energy is placed so that bits [31:6] of every squared operand are its root:
  // a = C.re >>> 6, b = C.im >>> 6 and h = E >> 8, each 26 bits signed.
  logic [4:0]  select_index;
  logic [2:0]  select_kind;
  logic        select_valid;
  logic [31:0] select_value;

  assign select_valid = issue_active | read_real | read_imag;

  always_comb begin
    if (read_real) begin
      select_index = best_index;
      select_kind  = KIND_REAL;
    end else if (read_imag) begin
      select_index = best_index;
      select_kind  = KIND_IMAG;
    end else begin
      select_index = issue_index;
      select_kind  = issue_kind;
    end
  end

  always_comb begin
    select_value = '0;
    for (int offset = 0; offset < N; offset++) begin
      if (select_index == 5'(offset)) begin
        if (select_kind == KIND_H) begin
          select_value = {2'b00, sum_energy[32*offset+8 +: 24], 6'b000000};
        end else if (select_kind == KIND_B || select_kind == KIND_IMAG) begin
          select_value = sum_imag[32*offset +: 32];
        end else begin
          select_value = sum_real[32*offset +: 32];
        end
      end
    end
  end

  logic        operand_valid;
  logic [2:0]  operand_kind;
  logic [4:0]  operand_index;
  logic [31:0] operand_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_kind  <= KIND_A;
      operand_index <= '0;
    end else begin
      operand_valid <= select_valid;
      operand_kind  <= select_kind;
      operand_index <= select_index;
    end
  end

  always_ff @(posedge clk) begin
    operand_value <= select_value;
  end

  // SQUARE STAGE 1
  // The root is multiplied by four digits of itself, low digits unsigned and the top one signed.
  logic signed [25:0] root;
  logic signed [7:0]  digit_0;
  logic signed [7:0]  digit_1;
  logic signed [6:0]  digit_2;
  logic signed [5:0]  digit_3;
  logic signed [32:0] part_0_next;
  logic signed [32:0] part_1_next;
  logic signed [31:0] part_2_next;
  logic signed [31:0] part_3_next;

  assign root        = operand_value[31:6];
  assign digit_0     = {1'b0, root[6:0]};
  assign digit_1     = {1'b0, root[13:7]};
  assign digit_2     = {1'b0, root[19:14]};
  assign digit_3     = root[25:20];
  assign part_0_next = root * digit_0;
  assign part_1_next = root * digit_1;
  assign part_2_next = root * digit_2;
  assign part_3_next = root * digit_3;

  logic               part_valid;
  logic [2:0]         part_kind;
  logic [4:0]         part_index;
  logic signed [32:0] part_0;
  logic signed [32:0] part_1;
  logic signed [31:0] part_2;
  logic signed [31:0] part_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_kind  <= KIND_A;
      part_index <= '0;
    end else begin
      part_valid <= operand_valid & (operand_kind <= KIND_H);
      part_kind  <= operand_kind;
      part_index <= operand_index;
    end
  end

  always_ff @(posedge clk) begin
    part_0 <= part_0_next;
    part_1 <= part_1_next;
    part_2 <= part_2_next;
    part_3 <= part_3_next;
  end

  // SQUARE STAGE 2
  // Low pair: root times root[13:0]. High pair: root times the signed root[25:14].
  logic signed [40:0] pair_low_next;
  logic signed [37:0] pair_high_next;

  assign pair_low_next  = 41'(part_0) + (41'(part_1) <<< 7);
  assign pair_high_next = 38'(part_2) + (38'(part_3) <<< 6);

  logic               pair_valid;
  logic [2:0]         pair_kind;
  logic [4:0]         pair_index;
  logic signed [40:0] pair_low;
  logic signed [37:0] pair_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_kind  <= KIND_A;
      pair_index <= '0;
    end else begin
      pair_valid <= part_valid;
      pair_kind  <= part_kind;
      pair_index <= part_index;
    end
  end

  always_ff @(posedge clk) begin
    pair_low  <= pair_low_next;
    pair_high <= pair_high_next;
  end

  // SQUARE STAGE 3
  // The square of a 26-bit root is at most 2^50, so 51 unsigned bits hold it.
  logic [50:0] square_next;

  assign square_next = 51'(pair_low) + (51'(pair_high) <<< 14);

  logic        square_valid;
  logic [2:0]  square_kind;
  logic [4:0]  square_index;
  logic [50:0] square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_kind  <= KIND_A;
      square_index <= '0;
    end else begin
      square_valid <= pair_valid;
      square_kind  <= pair_kind;
      square_index <= pair_index;
    end
  end

  always_ff @(posedge clk) begin
    square <= square_next;
  end

  // MAGNITUDE AND SCORE
  // The score M - 4h^2 is formed in the cycle of h^2 and compared with the peak one cycle
  // later. The next offset's h^2 comes three cycles after, so the peak is always current.
  logic [51:0]        magnitude;
  logic [N-1:0]       valid_hold;
  logic [31:0]        valid_padded;
  logic signed [52:0] score_next;
  logic               qualifies_next;

  assign valid_padded   = 32'(valid_hold);
  assign score_next     = signed'({1'b0, magnitude}) - signed'({3'b000, square[47:0], 2'b00});
  assign qualifies_next = valid_padded[square_index] & (magnitude >= 52'(square));

  always_ff @(posedge clk) begin
    if (square_valid && square_kind == KIND_A) begin
      magnitude <= 52'(square);
    end else if (square_valid && square_kind == KIND_B) begin
      magnitude <= magnitude + 52'(square);
    end
  end

  logic               score_valid;
  logic [4:0]         score_index;
  logic               score_qualifies;
  logic signed [52:0] score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid     <= 1'b0;
      score_index     <= '0;
      score_qualifies <= 1'b0;
    end else begin
      score_valid     <= square_valid & (square_kind == KIND_H);
      score_index     <= square_index;
      score_qualifies <= qualifies_next;
    end
  end

  always_ff @(posedge clk) begin
    score <= score_next;
  end

  // PEAK
  // A later offset replaces the peak only with a strictly larger score, so the lowest d wins a tie.
  logic               best_found;
  logic signed [52:0] best_score;
  logic               score_better;
  logic [1:0]         carrier_hold;
  logic [1:0]         sequence_hold;

  assign score_better = !best_found | (score > best_score);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_found    <= 1'b0;
      best_index    <= '0;
      best_score    <= '0;
      search_done   <= 1'b0;
      valid_hold    <= '0;
      carrier_hold  <= '0;
      sequence_hold <= '0;
    end else begin
      search_done <= score_valid & (score_index == LAST_INDEX);
      if (start) begin
        best_found    <= 1'b0;
        best_index    <= '0;
        valid_hold    <= offset_valid;
        carrier_hold  <= burst_carrier;
        sequence_hold <= burst_sequence;
      end else if (score_valid && score_qualifies && score_better) begin
        best_found <= 1'b1;
        best_index <= score_index;
        best_score <= score;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid    <= 1'b0;
      prefix_carrier  <= '0;
      prefix_sequence <= '0;
      prefix_found    <= 1'b0;
      prefix_offset   <= '0;
      prefix_real     <= '0;
      prefix_imag     <= '0;
    end else begin
      prefix_valid <= operand_valid & (operand_kind == KIND_IMAG);
      if (operand_valid && operand_kind == KIND_REAL) begin
        prefix_real <= best_found ? operand_value : '0;
      end
      if (operand_valid && operand_kind == KIND_IMAG) begin
        prefix_imag     <= best_found ? operand_value : '0;
        prefix_found    <= best_found;
        prefix_offset   <= best_found ? best_index - HALF : '0;
        prefix_carrier  <= carrier_hold;
        prefix_sequence <= sequence_hold;
      end
    end
  end

endmodule
