`timescale 1ns/1ps

module scan_shift_tb;

  // TIMING
  localparam real SCAN_PERIOD = 10.0;
  localparam int  CHAINS      = 8;
  localparam int  SPACING     = 61;      // between the ones of the walking pattern

  // DESIGN PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b1;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int phase_length;
  int total_shifts;

  // Three phases, each long enough to fill the longest chain: ones walking through zeros at a
  // place that differs between chains, all ones, then alternating. Zeros flush the chains after.
  function automatic bit stream_bit(int chain, int index);
    int phase;
    int offset;
    phase = index / phase_length;
    offset = index % phase_length;
    case (phase)
      0:       return (offset % SPACING) == ((7 * chain + 3) % SPACING);
      1:       return 1'b1;
      2:       return ((offset + chain) % 2) == 1;
      default: return 1'b0;
    endcase
  endfunction

  // QUIET OUTPUTS
  int loud = 0;

  function automatic void check_quiet(string when);
    if ({fft_valid, rate_strobe, reg_ack} !== 3'b000) begin
      loud++;
      if (loud == 1) begin
        $display("FAIL scan-shift: fft_valid %b, rate_strobe %b, reg_ack %b at %0.1f ns (%s)",
                 fft_valid, rate_strobe, reg_ack, $realtime, when);
      end
    end
  endfunction

  always @(fft_valid or rate_strobe or reg_ack) begin
    if ($realtime > 0.0) check_quiet("change");
  end

  // SHIFT
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;
  bit expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan-shift: no length given for chain %0d (+chain_length_%0d=N)", chain, chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    phase_length = longest + 16;
    total_shifts = 3 * phase_length + longest;

    #(SCAN_PERIOD);
    for (int shift = 0; shift < total_shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, shift);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      check_quiet("sample");

      // Every link runs from QN to SI, so a chain of odd length returns the pattern inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] - 1) begin
          expected = stream_bit(chain, shift - length[chain] + 1) ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("FAIL scan-shift: scan_out[%0d] is %b after shift %0d, expected %b (bit %0d of the stream)",
                       chain, scan_out[chain], shift + 1, expected, shift - length[chain] + 1);
            end
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d, length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] == 0) failures++;
    end
    $display("scan-shift: %0d shifts of %0.1f ns, %0d samples with fft_valid, rate_strobe or reg_ack not low",
             total_shifts, SCAN_PERIOD, loud);
    if (failures > 0 || loud > 0) begin
      $display("FAIL scan-shift: %0d chains mismatched, %0d samples with outputs not low", failures, loud);
      $fatal(1);
    end
    $display("PASS scan-shift");
    $finish;
  end

endmodule
