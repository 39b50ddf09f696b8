// Lag product and energy of one sample pair, in two pipeline stages.
module afc_prefix_lane (
  input  logic               clk,
  input  logic [23:0]        later_sample,    // x[n+1024]
  input  logic [23:0]        earlier_sample,  // x[n]
  output logic signed [24:0] product_real,
  output logic signed [24:0] product_imag,
  output logic [24:0]        energy
);

  logic signed [11:0] later_i;
  logic signed [11:0] later_q;
  logic signed [11:0] earlier_i;
  logic signed [11:0] earlier_q;

  assign later_i   = later_sample[11:0];
  assign later_q   = later_sample[23:12];
  assign earlier_i = earlier_sample[11:0];
  assign earlier_q = earlier_sample[23:12];

  // PRODUCT OPERANDS
  // Terms 0 and 1 give the real part of the lag product, terms 2 and 3 the imaginary part.
  localparam int TERMS = 4;

  logic signed [11:0] multiplicand [TERMS];
  logic [11:0]        multiplier   [TERMS];

  assign multiplicand[0] = later_i;
  assign multiplier[0]   = earlier_i;
  assign multiplicand[1] = later_q;
  assign multiplier[1]   = earlier_q;
  assign multiplicand[2] = later_q;
  assign multiplier[2]   = earlier_i;
  assign multiplicand[3] = later_i;
  assign multiplier[3]   = earlier_q;

  // STAGE 1 DIGIT PRODUCTS
  // Each 12x12 product is split on the multiplier into a low unsigned and a high signed
  // six-bit digit, so that a stage holds only half of the partial product tree.
  logic signed [18:0] low_product  [TERMS];
  logic signed [17:0] high_product [TERMS];

  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    logic signed [6:0]  low_digit;
    logic signed [5:0]  high_digit;
    logic signed [18:0] low_next;
    logic signed [17:0] high_next;

    assign low_digit  = {1'b0, multiplier[term][5:0]};
    assign high_digit = multiplier[term][11:6];
    assign low_next   = multiplicand[term] * low_digit;
    assign high_next  = multiplicand[term] * high_digit;

    always_ff @(posedge clk) begin
      low_product[term]  <= low_next;
      high_product[term] <= high_next;
    end
  end

  // STAGE 1 SQUARES
  // A squarer has about half the partial products of a multiplier, so it fits one stage whole.
  logic signed [11:0] component [4];
  logic [22:0]        square    [4];

  assign component[0] = later_i;
  assign component[1] = later_q;
  assign component[2] = earlier_i;
  assign component[3] = earlier_q;

  for (genvar part = 0; part < 4; part++) begin : gen_square
    logic signed [22:0] square_next;

    assign square_next = component[part] * component[part];

    always_ff @(posedge clk) begin
      square[part] <= square_next;
    end
  end

  // STAGE 2 SUMS
  logic signed [24:0] full_product [TERMS];

  for (genvar term = 0; term < TERMS; term++) begin : gen_full
    logic signed [24:0] low_wide;
    logic signed [24:0] high_wide;

    assign low_wide           = 25'(low_product[term]);
    assign high_wide          = 25'(high_product[term]);
    assign full_product[term] = low_wide + (high_wide <<< 6);
  end

  logic signed [24:0] real_next;
  logic signed [24:0] imag_next;
  logic [24:0]        energy_next;

  assign real_next   = full_product[0] + full_product[1];
  assign imag_next   = full_product[2] - full_product[3];
  assign energy_next = {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]} + {2'b00, square[3]};

  always_ff @(posedge clk) begin
    product_real <= real_next;
    product_imag <= imag_next;
    energy       <= energy_next;
  end

endmodule
