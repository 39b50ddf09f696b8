`timescale 1ns/1ps

module four_state_tb;

  // TIMING
  localparam real CORE_PERIOD = 1.0;
  localparam real ADC_PERIOD  = 4.16;
  localparam real REG_PERIOD  = 4.0;
  localparam real RESET_NS    = 128.0;
  localparam real CHECK_NS    = 6000.0;   // beyond the pilot store's 4,096-cycle discard window

  // DESIGN PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [191:0] adc_data = '0;
  logic [3:0]   adc_valid = '0;
  logic [3:0]   adc_mark = '0;
  logic [47:0]  fft_data;
  logic [1:0]   fft_carrier;
  logic         fft_start;
  logic         fft_valid;
  logic         fft_ready = 1'b1;
  logic [63:0]  bin_data = '0;
  logic [9:0]   bin_index = '0;
  logic [1:0]   bin_carrier = '0;
  logic         bin_valid = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  rate_word;
  logic         rate_strobe;

  quesnel_afc dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2) clk_adc = ~clk_adc;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // RESETS
  logic released = 1'b0;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    rst_reg_n  = 1'b1;
    released   = 1'b1;
  end

  // CHECKS
  // Outputs are sampled on the falling edge of clk_core, every 1 ns, which also covers every
  // clk_reg cycle of reg_ack.
  int   cycles = 0;
  int   unknowns = 0;
  int   strobes = 0;
  bit   reported [6];
  real  first_strobe_ns = -1.0;

  function automatic void flag(int index, string name, logic [23:0] value);
    unknowns++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL four-state: %s is unknown (%b) at %0.3f ns, %0.3f ns after reset release",
               name, value, $realtime, $realtime - RESET_NS);
    end
  endfunction

  always @(negedge clk_core) begin
    if (released) begin
      cycles++;
      if ($isunknown(fft_valid))   flag(0, "fft_valid", 24'(fft_valid));
      if ($isunknown(fft_start))   flag(1, "fft_start", 24'(fft_start));
      if ($isunknown(fft_carrier)) flag(2, "fft_carrier", 24'(fft_carrier));
      if ($isunknown(rate_strobe)) flag(3, "rate_strobe", 24'(rate_strobe));
      if ($isunknown(reg_ack))     flag(4, "reg_ack", 24'(reg_ack));
      if (strobes > 0 && $isunknown(rate_word)) flag(5, "rate_word", rate_word);
      if (rate_strobe === 1'b1) begin
        if (strobes == 0) first_strobe_ns = $realtime;
        strobes++;
      end
    end
  end

  // VERDICT
  initial begin
    #(RESET_NS + CHECK_NS);
    $display("four-state: %0d core cycles checked after reset, %0d unknown samples, %0d rate strobes (first at %0.3f ns)",
             cycles, unknowns, strobes, first_strobe_ns);
    if (strobes == 0) begin
      $display("FAIL four-state: no rate_strobe after reset, so rate_word was never checked");
      $fatal(1);
    end
    if (unknowns > 0) begin
      $fatal(1);
    end
    $display("PASS four-state");
    $finish;
  end

endmodule
