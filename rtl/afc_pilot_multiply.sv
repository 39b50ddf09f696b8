// Two-stage complex product a * conj(b) of 16-bit operands, scaled down by 2^15.
module afc_pilot_multiply #(
  parameter bit ROUND = 1'b0                  // add half an output LSB before the shift
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               first_enable,   // operands valid this cycle
  input  logic               second_enable,  // partial products valid this cycle
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [15:0] b_real,
  input  logic signed [15:0] b_imag,
  output logic signed [17:0] product_real,   // bits 32:15 of the exact 33-bit product
  output logic signed [17:0] product_imag
);

  // OPERAND SPLIT
  // b is split into a signed high byte and an unsigned low byte, so that the first
  // stage holds eight 16 by 8 bit products and the second stage only their sums.
  logic signed [7:0]  b_real_high;
  logic signed [7:0]  b_imag_high;
  logic signed [8:0]  b_real_low;
  logic signed [8:0]  b_imag_low;

  assign b_real_high = b_real[15:8];
  assign b_imag_high = b_imag[15:8];
  assign b_real_low = {1'b0, b_real[7:0]};
  assign b_imag_low = {1'b0, b_imag[7:0]};

  // FIRST STAGE
  logic first_clock;

  afc_clock_gate u_first_gate (
    .clock       (clk),
    .enable      (first_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  logic signed [23:0] real_real_high;     // a_real * b_real_high
  logic signed [23:0] real_real_low;
  logic signed [23:0] imag_imag_high;     // a_imag * b_imag_high
  logic signed [23:0] imag_imag_low;
  logic signed [23:0] imag_real_high;     // a_imag * b_real_high
  logic signed [23:0] imag_real_low;
  logic signed [23:0] real_imag_high;     // a_real * b_imag_high
  logic signed [23:0] real_imag_low;

  always_ff @(posedge first_clock) begin
    real_real_high <= a_real * b_real_high;
    real_real_low <= a_real * b_real_low;
    imag_imag_high <= a_imag * b_imag_high;
    imag_imag_low <= a_imag * b_imag_low;
    imag_real_high <= a_imag * b_real_high;
    imag_real_low <= a_imag * b_real_low;
    real_imag_high <= a_real * b_imag_high;
    real_imag_low <= a_real * b_imag_low;
  end

  // SECOND STAGE
  // The exact product fits 33 bits, and its low 15 bits are dropped. The drift terms
  // are rounded, because 128 truncated terms would bias the drift sum by about one ppm.
  localparam logic signed [32:0] HALF = ROUND ? 33'sd16384 : 33'sd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_sum = ((33'(real_real_high) + 33'(imag_imag_high)) <<< 8) + 33'(real_real_low) + 33'(imag_imag_low) + HALF;
  assign imag_sum = ((33'(imag_real_high) - 33'(real_imag_high)) <<< 8) + 33'(imag_real_low) - 33'(real_imag_low) + HALF;

  logic second_clock;

  afc_clock_gate u_second_gate (
    .clock       (clk),
    .enable      (second_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    product_real <= real_sum[32:15];
    product_imag <= imag_sum[32:15];
  end

endmodule
