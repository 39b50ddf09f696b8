// Pipelined vectoring CORDIC that returns atan2(imag, real) with a common normalizing shift.
module afc_estimator_cordic #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_real,
  input  logic [31:0]          in_imag,
  output logic                 busy,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_angle
);

  // Arithmetic, mirrored bit for bit by the reference model:
  // - s = smallest redundant sign bit count of the two 32-bit inputs (31 when both are 0 or -1),
  //   both shifted left by s, then x and y = bits [31:15] (17-bit signed, floor).
  // - x < 0 is pre-rotated by pi: x = -x, y = -y, z = 2^18.
  // - x is 18-bit unsigned (at most 152,625), y 18-bit signed, z 19-bit modulo 2^19 with
  //   2^18 = pi, so z carries three bits below the output LSB.
  // - iteration i = 0..15: y >= 0 gives x += y >>> i, y -= x >> i, z += ATAN[i];
  //   y < 0 gives x -= y >>> i, y += x >> i, z -= ATAN[i]; ATAN[i] = round(atan(2^-i) * 2^18 / pi).
  // - angle = (z + 4) >> 3 as 16-bit signed (2^15 = pi), and 0 when both inputs are 0.
  // Stages: normalize count, shift, pre-rotation with iteration 0, seven stages of two
  // iterations, iteration 15 with rounding, so out_valid follows in_valid by 11 cycles.

  localparam logic [18:0] ATAN [16] = '{
    19'd65536, 19'd38688, 19'd20442, 19'd10377, 19'd5208, 19'd2607, 19'd1304, 19'd652,
    19'd326,   19'd163,   19'd81,    19'd41,    19'd20,   19'd10,   19'd5,    19'd3
  };

  localparam logic [18:0] HALF_TURN = 19'h40000;

  // one micro-rotation on {x[17:0], y[17:0], z[18:0]}
  function automatic logic [54:0] rotate(input logic [54:0] state, input int shift);
    logic        [17:0] x;
    logic signed [17:0] y;
    logic        [18:0] z;
    logic        [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic        [17:0] x_next;
    logic signed [17:0] y_next;
    logic        [18:0] z_next;
    x = state[54:37];
    y = state[36:19];
    z = state[18:0];
    x_shifted = x >> shift;
    y_shifted = y >>> shift;
    if (y[17]) begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - ATAN[shift];
    end else begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + ATAN[shift];
    end
    return {x_next, y_next, z_next};
  endfunction

  // NORMALIZE: SHIFT COUNT
  logic [31:0]          mark;
  logic [4:0]           shift_count;
  logic                 norm_valid;
  logic [TAG_WIDTH-1:0] norm_tag;
  logic [31:0]          norm_real;
  logic [31:0]          norm_imag;
  logic [4:0]           norm_shift;
  logic                 norm_zero;

  // bit k marks a sign change between bits k and k-1 of either input
  assign mark[0] = 1'b0;
  assign mark[31:1] = (in_real[31:1] ^ in_real[30:0]) | (in_imag[31:1] ^ in_imag[30:0]);

  always_comb begin
    shift_count = 5'd31;
    for (int k = 1; k < 32; k++) begin
      if (mark[k]) begin
        shift_count = 5'(31 - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_tag <= in_tag;
    norm_real <= in_real;
    norm_imag <= in_imag;
    norm_shift <= shift_count;
    norm_zero <= ~|{in_real, in_imag};
  end

  // NORMALIZE: SHIFT
  logic [16:0]          shifted_real;
  logic [16:0]          shifted_imag;
  logic                 scaled_valid;
  logic [TAG_WIDTH-1:0] scaled_tag;
  logic signed [16:0]   scaled_x;
  logic signed [16:0]   scaled_y;
  logic                 scaled_zero;

  assign shifted_real = 17'((norm_real << norm_shift) >> 15);
  assign shifted_imag = 17'((norm_imag << norm_shift) >> 15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_tag <= norm_tag;
    scaled_x <= shifted_real;
    scaled_y <= shifted_imag;
    scaled_zero <= norm_zero;
  end

  // PRE-ROTATION AND ITERATION 0
  logic [17:0] start_x;
  logic [17:0] start_y;
  logic [18:0] start_z;

  always_comb begin
    if (scaled_x[16]) begin
      start_x = 18'(-scaled_x);
      start_y = 18'(-scaled_y);
      start_z = HALF_TURN;
    end else begin
      start_x = 18'(scaled_x);
      start_y = 18'(scaled_y);
      start_z = 19'd0;
    end
  end

  // ITERATION STAGES
  logic                 stage_valid [8];
  logic [TAG_WIDTH-1:0] stage_tag [8];
  logic                 stage_zero [8];
  logic [54:0]          stage_state [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= scaled_tag;
    stage_zero[0] <= scaled_zero;
    stage_state[0] <= rotate({start_x, start_y, start_z}, 0);
  end

  // stage j holds the result of iteration 2j
  for (genvar j = 1; j < 8; j++) begin : gen_stage
    logic [54:0] middle;

    assign middle = rotate(stage_state[j-1], 2 * j - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[j] <= 1'b0;
      end else begin
        stage_valid[j] <= stage_valid[j-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_tag[j] <= stage_tag[j-1];
      stage_zero[j] <= stage_zero[j-1];
      stage_state[j] <= rotate(middle, 2 * j);
    end
  end

  // ITERATION 15 AND ROUNDING
  logic [18:0]          last_angle;
  logic [15:0]          rounded;
  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [15:0]          result_angle;

  assign last_angle = 19'(rotate(stage_state[7], 15));
  assign rounded = 16'((last_angle + 19'd4) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= stage_tag[7];
    result_angle <= stage_zero[7] ? 16'd0 : rounded;
  end

  // OUTPUTS
  assign out_valid = result_valid;
  assign out_tag = result_tag;
  assign out_angle = result_angle;

  always_comb begin
    busy = norm_valid | scaled_valid | result_valid;
    for (int j = 0; j < 8; j++) begin
      busy = busy | stage_valid[j];
    end
  end

endmodule
