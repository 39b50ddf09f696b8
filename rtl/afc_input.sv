// Input stage that captures the four carriers on the converter clock and queues them into the core.
module afc_input (
  // CONVERTER SIDE
  input  logic         clk_adc,
  input  logic         adc_rst_n,
  input  logic         core_rst_adc_n,
  input  logic [191:0] adc_data,
  input  logic [3:0]   adc_valid,
  input  logic [3:0]   adc_mark,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         adc_rst_core_n,
  input  logic         scan_en,
  output logic [3:0]   word_valid,
  output logic [191:0] word_data,
  output logic [3:0]   word_mark,
  output logic [3:0]   word_gap
);

  // RESETS
  // The write sides leave reset only after the read sides have, so the read pointers and their
  // synchronizers are clear before the first word is queued.
  logic read_rst_n;
  logic read_active;
  logic read_active_adc;
  logic adc_side_rst_n;
  logic write_rst_n;

  assign read_rst_n     = core_rst_n & adc_rst_core_n;
  assign adc_side_rst_n = adc_rst_n & core_rst_adc_n;

  always_ff @(posedge clk_core) begin
    read_active <= read_rst_n;
  end

  afc_sync u_read_active_sync (
    .clock    (clk_adc),
    .rst_n    (adc_side_rst_n),
    .data_in  (read_active),
    .data_out (read_active_adc)
  );

  always_ff @(posedge clk_adc) begin
    write_rst_n <= adc_side_rst_n & read_active_adc;
  end

  // CAPTURE REGISTERS
  logic [191:0] capture_data;
  logic [3:0]   capture_valid;
  logic [3:0]   capture_mark;

  always_ff @(posedge clk_adc) begin
    capture_data <= adc_data;
  end

  always_ff @(posedge clk_adc) begin
    if (!write_rst_n) begin
      capture_valid <= '0;
      capture_mark  <= '0;
    end else begin
      capture_valid <= adc_valid;
      capture_mark  <= adc_mark & adc_valid;
    end
  end

  // CARRIER QUEUES
  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    afc_input_fifo u_fifo (
      .clk_adc     (clk_adc),
      .write_rst_n (write_rst_n),
      .write_valid (capture_valid[c]),
      .write_mark  (capture_mark[c]),
      .write_data  (capture_data[48*c +: 48]),
      .clk_core    (clk_core),
      .read_rst_n  (read_rst_n),
      .scan_en     (scan_en),
      .word_valid  (word_valid[c]),
      .word_data   (word_data[48*c +: 48]),
      .word_mark   (word_mark[c]),
      .word_gap    (word_gap[c])
    );
  end

endmodule
