// Correlation and energy sums of one timing offset.
module afc_prefix_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               clear,
  input  logic               take_first,      // one-hot addend select, all low for none
  input  logic               take_second,
  input  logic               take_both,
  input  logic signed [25:0] first_real,
  input  logic signed [25:0] first_imag,
  input  logic [25:0]        first_energy,
  input  logic signed [25:0] second_real,
  input  logic signed [25:0] second_imag,
  input  logic [25:0]        second_energy,
  input  logic signed [25:0] both_real,
  input  logic signed [25:0] both_imag,
  input  logic [25:0]        both_energy,
  output logic [31:0]        sum_real,
  output logic [31:0]        sum_imag,
  output logic [31:0]        sum_energy
);

  // CLOCK GATE
  logic sum_clock;

  afc_clock_gate u_sum_gate (
    .clock       (clk),
    .enable      (enable | !rst_n),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  // ADDEND SELECT
  logic signed [25:0] addend_real;
  logic signed [25:0] addend_imag;
  logic [25:0]        addend_energy;

  assign addend_real   = ({26{take_first}} & first_real) | ({26{take_second}} & second_real) | ({26{take_both}} & both_real);
  assign addend_imag   = ({26{take_first}} & first_imag) | ({26{take_second}} & second_imag) | ({26{take_both}} & both_imag);
  assign addend_energy = ({26{take_first}} & first_energy) | ({26{take_second}} & second_energy) | ({26{take_both}} & both_energy);

  // SUMS
  // The sums hold no reset. They are cleared by the first paired word of every burst, and
  // the peak search reads them only after a whole burst.
  logic [31:0] base_real;
  logic [31:0] base_imag;
  logic [31:0] base_energy;
  logic signed [31:0] wide_real;
  logic signed [31:0] wide_imag;

  assign base_real   = clear ? '0 : sum_real;
  assign base_imag   = clear ? '0 : sum_imag;
  assign base_energy = clear ? '0 : sum_energy;
  assign wide_real   = 32'(addend_real);
  assign wide_imag   = 32'(addend_imag);

  always_ff @(posedge sum_clock) begin
    sum_real   <= base_real + wide_real;
    sum_imag   <= base_imag + wide_imag;
    sum_energy <= base_energy + {6'd0, addend_energy};
  end

endmodule
