// A top that holds the hardened block alone, for reading its abstract back.
module views_top (
  input          clk_core,
  input          rst_core_n,
  input          clk_adc,
  input          rst_adc_n,
  input          clk_reg,
  input          rst_reg_n,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [191:0] adc_data,
  input  [3:0]   adc_valid,
  input  [3:0]   adc_mark,
  output [47:0]  fft_data,
  output [1:0]   fft_carrier,
  output         fft_start,
  output         fft_valid,
  input          fft_ready,
  input  [63:0]  bin_data,
  input  [9:0]   bin_index,
  input  [1:0]   bin_carrier,
  input          bin_valid,
  input          reg_req,
  input          reg_write,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  output [23:0]  rate_word,
  output         rate_strobe
);

  quesnel_afc u_afc (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_adc(clk_adc), .rst_adc_n(rst_adc_n),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .adc_data(adc_data), .adc_valid(adc_valid), .adc_mark(adc_mark),
    .fft_data(fft_data), .fft_carrier(fft_carrier), .fft_start(fft_start), .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .bin_data(bin_data), .bin_index(bin_index), .bin_carrier(bin_carrier), .bin_valid(bin_valid),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .rate_word(rate_word), .rate_strobe(rate_strobe)
  );

endmodule
