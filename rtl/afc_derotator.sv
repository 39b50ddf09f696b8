// Phase accumulation and two-lane complex rotation of the burst words.
module afc_derotator #(
  parameter int PREFIX_OFFSETS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BURST WORDS IN
  input  logic         read_valid,
  input  logic [47:0]  read_data,
  input  logic [1:0]   read_carrier,
  input  logic [1:0]   read_sequence,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_send,
  input  logic         read_mark,
  input  logic         read_present,
  input  logic         read_fill,

  // INCREMENTS
  input  logic [127:0] increment,
  output logic         increment_load,
  output logic [1:0]   increment_load_carrier,
  output logic [1:0]   increment_load_sequence,

  // ROTATED WORDS OUT
  output logic         rotated_valid,
  output logic [47:0]  rotated_data,
  output logic [1:0]   rotated_carrier,
  output logic [1:0]   rotated_sequence,
  output logic         rotated_first,
  output logic         rotated_last,
  output logic         rotated_send,
  output logic         rotated_mark,
  output logic         rotated_present,
  output logic         rotated_fill
);

  // read_valid to rotated_valid, in cycles
  localparam int LATENCY = 8;
  // The burst starts EDGE_WORDS words before its mark. For N a multiple of 4 the lead is N/2 samples.
  localparam int EDGE_WORDS = PREFIX_OFFSETS / 4;
  localparam int LEAD = 2 * EDGE_WORDS;
  localparam int FLAG_BITS = 10;

  // FLAG PIPELINE
  // flags: carrier, sequence, first, last, send, mark, present, fill
  logic                 stage_valid [1:LATENCY];
  logic [FLAG_BITS-1:0] stage_flags [1:LATENCY];
  logic [FLAG_BITS-1:0] read_flags;

  assign read_flags = {read_carrier, read_sequence, read_first, read_last, read_send, read_mark, read_present, read_fill};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_flags[stage] <= '0;
      end
    end else begin
      stage_valid[1] <= read_valid;
      stage_flags[1] <= read_flags;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_flags[stage] <= stage_flags[stage-1];
      end
    end
  end

  logic first_word;

  assign first_word = stage_valid[1] & stage_flags[1][5];

  // INCREMENT LOAD
  // The increment is sampled in the read_first cycle and the pulse follows one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_load <= 1'b0;
      increment_load_carrier <= '0;
      increment_load_sequence <= '0;
    end else begin
      increment_load <= read_valid & read_first;
      increment_load_carrier <= read_carrier;
      increment_load_sequence <= read_sequence;
    end
  end

  // BURST PARAMETERS
  // A phase at the mark is always a multiple of 128, because 1152 increments are, so bits 6:0 are not kept.
  logic [31:7] phase_mark [4];
  logic        parameter_clock;
  logic [31:0] burst_increment;
  logic [31:7] burst_mark;

  afc_clock_gate u_parameter_gate (
    .clock       (clk),
    .enable      ((read_valid & read_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clock (parameter_clock)
  );

  always_ff @(posedge parameter_clock) begin
    burst_increment <= increment[32*read_carrier +: 32];
    burst_mark <= phase_mark[read_carrier];
  end

  // LEADS AND ADVANCE
  logic        lead_clock;
  logic [31:0] lead_lane0;         // LEAD increments
  logic [31:0] lead_lane1;         // LEAD - 1 increments
  logic [31:1] burst_step;         // twice the increment
  logic [31:7] start_mark;
  logic [31:7] symbol_advance;     // 1152 increments

  afc_clock_gate u_lead_gate (
    .clock       (clk),
    .enable      (first_word | !rst_n),
    .test_enable (scan_en),
    .gated_clock (lead_clock)
  );

  always_ff @(posedge lead_clock) begin
    lead_lane0 <= burst_increment * LEAD;
    lead_lane1 <= burst_increment * (LEAD - 1);
    burst_step <= burst_increment[30:0];
    start_mark <= burst_mark;
    symbol_advance <= burst_increment[24:0] * 25'd9;
  end

  // PHASE AT THE NEXT MARK
  // Written two cycles after read_first, long before a following burst of the same carrier reads it.
  logic       lead_word;
  logic [1:0] lead_carrier;

  assign lead_word = stage_valid[2] & stage_flags[2][5];
  assign lead_carrier = stage_flags[2][9:8];

  for (genvar carrier = 0; carrier < 4; carrier++) begin : gen_carrier
    logic        mark_write;
    logic        mark_clock;
    logic [31:7] mark_phase;

    assign mark_write = lead_word & (lead_carrier == carrier);

    afc_clock_gate u_mark_gate (
      .clock       (clk),
      .enable      (mark_write | !rst_n),
      .test_enable (scan_en),
      .gated_clock (mark_clock)
    );

    always_ff @(posedge mark_clock) begin
      if (!rst_n) begin
        mark_phase <= '0;
      end else begin
        mark_phase <= start_mark + symbol_advance;
      end
    end

    assign phase_mark[carrier] = mark_phase;
  end

  // LANE PHASES
  logic [31:0] lane_phase [2];

  always_ff @(posedge clk) begin
    if (lead_word) begin
      lane_phase[0] <= {start_mark, 7'd0} - lead_lane0;
      lane_phase[1] <= {start_mark, 7'd0} - lead_lane1;
    end else if (stage_valid[2]) begin
      lane_phase[0] <= lane_phase[0] + {burst_step, 1'b0};
      lane_phase[1] <= lane_phase[1] + {burst_step, 1'b0};
    end
  end

  logic [47:0] input_data;
  logic [47:0] lead_data;
  logic [47:0] phase_data;

  always_ff @(posedge clk) begin
    input_data <= read_data;
    lead_data <= input_data;
    phase_data <= lead_data;
  end

  // ROTATION LANES
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [11:0]        point;
    logic [9:0]         remainder;
    logic [9:0]         mirror;
    logic signed [11:0] sample_real;
    logic signed [11:0] sample_imag;

    assign point = lane_phase[lane][31:20];
    assign remainder = point[9:0];
    assign mirror = 10'd0 - remainder;
    assign sample_real = phase_data[24*lane +: 12];
    assign sample_imag = phase_data[24*lane+12 +: 12];

    // quadrant fold and operand signs
    logic [9:0]         cosine_address;
    logic [9:0]         sine_address;
    logic               cosine_full;
    logic               sine_full;
    logic signed [12:0] real_cosine_operand;
    logic signed [12:0] real_sine_operand;
    logic signed [12:0] imag_sine_operand;
    logic signed [12:0] imag_cosine_operand;
    logic               cosine_negative;
    logic               sine_negative;

    assign cosine_negative = point[11] ^ point[10];
    assign sine_negative = point[11];

    always_ff @(posedge clk) begin
      cosine_address <= point[10] ? remainder : mirror;
      sine_address <= point[10] ? mirror : remainder;
      cosine_full <= !point[10] & (remainder == 10'd0);
      sine_full <= point[10] & (remainder == 10'd0);
      real_cosine_operand <= cosine_negative ? -13'(sample_real) : 13'(sample_real);
      real_sine_operand <= sine_negative ? 13'(sample_imag) : -13'(sample_imag);
      imag_sine_operand <= sine_negative ? -13'(sample_real) : 13'(sample_real);
      imag_cosine_operand <= cosine_negative ? -13'(sample_imag) : 13'(sample_imag);
    end

    // table lookup
    logic [10:0]        cosine_table;
    logic [10:0]        sine_table;
    logic [10:0]        cosine_magnitude;
    logic [10:0]        sine_magnitude;
    logic signed [12:0] real_cosine_factor;
    logic signed [12:0] real_sine_factor;
    logic signed [12:0] imag_sine_factor;
    logic signed [12:0] imag_cosine_factor;

    afc_sine_table u_cosine_table (
      .address   (cosine_address),
      .magnitude (cosine_table)
    );

    afc_sine_table u_sine_table (
      .address   (sine_address),
      .magnitude (sine_table)
    );

    always_ff @(posedge clk) begin
      cosine_magnitude <= cosine_full ? 11'd2047 : cosine_table;
      sine_magnitude <= sine_full ? 11'd2047 : sine_table;
      real_cosine_factor <= real_cosine_operand;
      real_sine_factor <= real_sine_operand;
      imag_sine_factor <= imag_sine_operand;
      imag_cosine_factor <= imag_cosine_operand;
    end

    // partial products
    // The magnitude is split at bit 6 so that each product closes in one cycle.
    logic signed [5:0]  cosine_high;
    logic signed [6:0]  cosine_low;
    logic signed [5:0]  sine_high;
    logic signed [6:0]  sine_low;
    logic signed [18:0] real_cosine_high;
    logic signed [19:0] real_cosine_low;
    logic signed [18:0] real_sine_high;
    logic signed [19:0] real_sine_low;
    logic signed [18:0] imag_sine_high;
    logic signed [19:0] imag_sine_low;
    logic signed [18:0] imag_cosine_high;
    logic signed [19:0] imag_cosine_low;

    assign cosine_high = {1'b0, cosine_magnitude[10:6]};
    assign cosine_low = {1'b0, cosine_magnitude[5:0]};
    assign sine_high = {1'b0, sine_magnitude[10:6]};
    assign sine_low = {1'b0, sine_magnitude[5:0]};

    always_ff @(posedge clk) begin
      real_cosine_high <= real_cosine_factor * cosine_high;
      real_cosine_low <= real_cosine_factor * cosine_low;
      real_sine_high <= real_sine_factor * sine_high;
      real_sine_low <= real_sine_factor * sine_low;
      imag_sine_high <= imag_sine_factor * sine_high;
      imag_sine_low <= imag_sine_factor * sine_low;
      imag_cosine_high <= imag_cosine_factor * cosine_high;
      imag_cosine_low <= imag_cosine_factor * cosine_low;
    end

    // sums with the rounding constant
    logic signed [24:0] real_sum;
    logic signed [24:0] imag_sum;
    logic signed [13:0] real_scaled;
    logic signed [13:0] imag_scaled;

    assign real_sum = (25'(real_cosine_high) <<< 6) + 25'(real_cosine_low) + (25'(real_sine_high) <<< 6) + 25'(real_sine_low) + 25'sd1024;
    assign imag_sum = (25'(imag_sine_high) <<< 6) + 25'(imag_sine_low) + (25'(imag_cosine_high) <<< 6) + 25'(imag_cosine_low) + 25'sd1024;

    always_ff @(posedge clk) begin
      real_scaled <= real_sum[24:11];
      imag_scaled <= imag_sum[24:11];
    end

    // saturation to 12 bits
    logic        real_fits;
    logic        imag_fits;
    logic [23:0] rotated_lane;

    assign real_fits = (real_scaled[13:11] == 3'b000) | (real_scaled[13:11] == 3'b111);
    assign imag_fits = (imag_scaled[13:11] == 3'b000) | (imag_scaled[13:11] == 3'b111);

    always_ff @(posedge clk) begin
      if (real_fits) begin
        rotated_lane[11:0] <= real_scaled[11:0];
      end else begin
        rotated_lane[11:0] <= real_scaled[13] ? 12'h800 : 12'h7FF;
      end
      if (imag_fits) begin
        rotated_lane[23:12] <= imag_scaled[11:0];
      end else begin
        rotated_lane[23:12] <= imag_scaled[13] ? 12'h800 : 12'h7FF;
      end
    end

    assign rotated_data[24*lane +: 24] = rotated_lane;
  end

  // ROTATED WORD FLAGS
  assign rotated_valid = stage_valid[LATENCY];
  assign {rotated_carrier, rotated_sequence, rotated_first, rotated_last, rotated_send, rotated_mark, rotated_present, rotated_fill} = stage_flags[LATENCY];

endmodule
