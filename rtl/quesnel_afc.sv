// Four-carrier OFDM Doppler tracker: framing, derotation, prefix and pilot estimation, loop filters.
module quesnel_afc #(
  parameter int PREFIX_OFFSETS = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_adc,
  input  logic         rst_adc_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // WEST: SAMPLES IN
  input  logic [191:0] adc_data,
  input  logic [3:0]   adc_valid,
  input  logic [3:0]   adc_mark,

  // EAST: SAMPLES TO THE FFT
  output logic [47:0]  fft_data,
  output logic [1:0]   fft_carrier,
  output logic         fft_start,
  output logic         fft_valid,
  input  logic         fft_ready,

  // EAST: BINS BACK
  input  logic [63:0]  bin_data,
  input  logic [9:0]   bin_index,
  input  logic [1:0]   bin_carrier,
  input  logic         bin_valid,

  // NORTH: REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // NORTH: SAMPLING RATE
  output logic [23:0]  rate_word,
  output logic         rate_strobe
);

  // CLOCK SELECTION
  logic core_clock;
  logic adc_clock;
  logic reg_clock;

  afc_clock_mux u_core_clock_mux (
    .clock_func (clk_core),
    .clock_test (scan_clk),
    .select     (test_mode),
    .clock_out  (core_clock)
  );

  afc_clock_mux u_adc_clock_mux (
    .clock_func (clk_adc),
    .clock_test (scan_clk),
    .select     (test_mode),
    .clock_out  (adc_clock)
  );

  afc_clock_mux u_reg_clock_mux (
    .clock_func (clk_reg),
    .clock_test (scan_clk),
    .select     (test_mode),
    .clock_out  (reg_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic adc_rst_n;
  logic adc_rst_core_n;
  logic core_rst_adc_n;
  logic reg_rst_n;

  afc_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  afc_reset_sync u_adc_reset_sync (
    .clock       (adc_clock),
    .reset_in_n  (rst_adc_n),
    .test_mode   (test_mode),
    .reset_out_n (adc_rst_n)
  );

  afc_reset_sync u_adc_reset_core_sync (
    .clock       (core_clock),
    .reset_in_n  (rst_adc_n),
    .test_mode   (test_mode),
    .reset_out_n (adc_rst_core_n)
  );

  afc_reset_sync u_core_reset_adc_sync (
    .clock       (adc_clock),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_adc_n)
  );

  afc_reset_sync u_reg_reset_sync (
    .clock       (reg_clock),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_rst_n)
  );

  // INPUT STAGE
  logic [3:0]   word_valid;
  logic [191:0] word_data;
  logic [3:0]   word_mark;
  logic [3:0]   word_gap;

  afc_input u_input (
    .clk_adc        (adc_clock),
    .adc_rst_n      (adc_rst_n),
    .core_rst_adc_n (core_rst_adc_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_mark       (adc_mark),
    .clk_core       (core_clock),
    .core_rst_n     (core_rst_n),
    .adc_rst_core_n (adc_rst_core_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_mark      (word_mark),
    .word_gap       (word_gap)
  );

  // SYMBOL BUFFERS
  logic        issue_allow;
  logic        issue_send;
  logic        read_valid;
  logic [47:0] read_data;
  logic [1:0]  read_carrier;
  logic [1:0]  read_sequence;
  logic        read_first;
  logic        read_last;
  logic        read_send;
  logic        read_mark;
  logic        read_present;
  logic        read_fill;
  logic [3:0]  event_symbol;
  logic [3:0]  event_early;
  logic [3:0]  event_excess;
  logic [3:0]  event_gap;
  logic [3:0]  event_drop;

  afc_buffer #(
    .PREFIX_OFFSETS (PREFIX_OFFSETS)
  ) u_buffer (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_mark     (word_mark),
    .word_gap      (word_gap),
    .issue_allow   (issue_allow),
    .issue_send    (issue_send),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_carrier  (read_carrier),
    .read_sequence (read_sequence),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_send     (read_send),
    .read_mark     (read_mark),
    .read_present  (read_present),
    .read_fill     (read_fill),
    .event_symbol  (event_symbol),
    .event_early   (event_early),
    .event_excess  (event_excess),
    .event_gap     (event_gap),
    .event_drop    (event_drop)
  );

  // DEROTATOR
  logic [127:0] increment;
  logic         increment_load;
  logic [1:0]   increment_load_carrier;
  logic [1:0]   increment_load_sequence;
  logic         rotated_valid;
  logic [47:0]  rotated_data;
  logic [1:0]   rotated_carrier;
  logic [1:0]   rotated_sequence;
  logic         rotated_first;
  logic         rotated_last;
  logic         rotated_send;
  logic         rotated_mark;
  logic         rotated_present;
  logic         rotated_fill;

  afc_derotator #(
    .PREFIX_OFFSETS (PREFIX_OFFSETS)
  ) u_derotator (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .read_valid              (read_valid),
    .read_data               (read_data),
    .read_carrier            (read_carrier),
    .read_sequence           (read_sequence),
    .read_first              (read_first),
    .read_last               (read_last),
    .read_send               (read_send),
    .read_mark               (read_mark),
    .read_present            (read_present),
    .read_fill               (read_fill),
    .increment               (increment),
    .increment_load          (increment_load),
    .increment_load_carrier  (increment_load_carrier),
    .increment_load_sequence (increment_load_sequence),
    .rotated_valid           (rotated_valid),
    .rotated_data            (rotated_data),
    .rotated_carrier         (rotated_carrier),
    .rotated_sequence        (rotated_sequence),
    .rotated_first           (rotated_first),
    .rotated_last            (rotated_last),
    .rotated_send            (rotated_send),
    .rotated_mark            (rotated_mark),
    .rotated_present         (rotated_present),
    .rotated_fill            (rotated_fill)
  );

  // FFT PORT
  logic fft_valid_core;

  afc_fft_port u_fft_port (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .issue_send      (issue_send),
    .issue_allow     (issue_allow),
    .rotated_valid   (rotated_valid),
    .rotated_data    (rotated_data),
    .rotated_carrier (rotated_carrier),
    .rotated_send    (rotated_send),
    .rotated_mark    (rotated_mark),
    .fft_data        (fft_data),
    .fft_carrier     (fft_carrier),
    .fft_start       (fft_start),
    .fft_valid       (fft_valid_core),
    .fft_ready       (fft_ready)
  );

  // PREFIX CORRELATOR
  logic        prefix_valid;
  logic [1:0]  prefix_carrier;
  logic [1:0]  prefix_sequence;
  logic        prefix_found;
  logic [4:0]  prefix_offset;
  logic [31:0] prefix_real;
  logic [31:0] prefix_imag;

  afc_prefix #(
    .PREFIX_OFFSETS (PREFIX_OFFSETS)
  ) u_prefix (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rotated_valid    (rotated_valid),
    .rotated_data     (rotated_data),
    .rotated_carrier  (rotated_carrier),
    .rotated_sequence (rotated_sequence),
    .rotated_first    (rotated_first),
    .rotated_last     (rotated_last),
    .rotated_send     (rotated_send),
    .rotated_mark     (rotated_mark),
    .rotated_present  (rotated_present),
    .rotated_fill     (rotated_fill),
    .prefix_valid     (prefix_valid),
    .prefix_carrier   (prefix_carrier),
    .prefix_sequence  (prefix_sequence),
    .prefix_found     (prefix_found),
    .prefix_offset    (prefix_offset),
    .prefix_real      (prefix_real),
    .prefix_imag      (prefix_imag)
  );

  // PILOT CORRELATOR
  logic [3:0]  smoothing_shift;
  logic        pilot_valid;
  logic [1:0]  pilot_carrier;
  logic [1:0]  pilot_sequence;
  logic        pilot_measured;
  logic [23:0] pilot_cpe_real;
  logic [23:0] pilot_cpe_imag;
  logic [23:0] pilot_drift_real;
  logic [23:0] pilot_drift_imag;

  afc_pilot u_pilot (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_carrier      (bin_carrier),
    .bin_data         (bin_data),
    .rotated_valid    (rotated_valid),
    .rotated_mark     (rotated_mark),
    .rotated_carrier  (rotated_carrier),
    .rotated_sequence (rotated_sequence),
    .rotated_fill     (rotated_fill),
    .smoothing_shift  (smoothing_shift),
    .pilot_valid      (pilot_valid),
    .pilot_carrier    (pilot_carrier),
    .pilot_sequence   (pilot_sequence),
    .pilot_measured   (pilot_measured),
    .pilot_cpe_real   (pilot_cpe_real),
    .pilot_cpe_imag   (pilot_cpe_imag),
    .pilot_drift_real (pilot_drift_real),
    .pilot_drift_imag (pilot_drift_imag)
  );

  // ESTIMATOR
  logic [2:0]  loop_enable;
  logic [7:0]  prefix_gain;
  logic [7:0]  pilot_gain;
  logic [7:0]  rate_gain;
  logic        increment_write;
  logic [1:0]  increment_write_carrier;
  logic [31:0] increment_write_value;
  logic        rate_write;
  logic [23:0] rate_write_value;
  logic        rate_strobe_core;
  logic        angle_valid;
  logic [1:0]  angle_kind;
  logic [1:0]  angle_carrier;
  logic [15:0] angle_value;

  afc_estimator u_estimator (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .prefix_valid            (prefix_valid),
    .prefix_carrier          (prefix_carrier),
    .prefix_sequence         (prefix_sequence),
    .prefix_found            (prefix_found),
    .prefix_real             (prefix_real),
    .prefix_imag             (prefix_imag),
    .pilot_valid             (pilot_valid),
    .pilot_carrier           (pilot_carrier),
    .pilot_sequence          (pilot_sequence),
    .pilot_measured          (pilot_measured),
    .pilot_cpe_real          (pilot_cpe_real),
    .pilot_cpe_imag          (pilot_cpe_imag),
    .pilot_drift_real        (pilot_drift_real),
    .pilot_drift_imag        (pilot_drift_imag),
    .increment_load          (increment_load),
    .increment_load_carrier  (increment_load_carrier),
    .increment_load_sequence (increment_load_sequence),
    .loop_enable             (loop_enable),
    .prefix_gain             (prefix_gain),
    .pilot_gain              (pilot_gain),
    .rate_gain               (rate_gain),
    .increment_write         (increment_write),
    .increment_write_carrier (increment_write_carrier),
    .increment_write_value   (increment_write_value),
    .rate_write              (rate_write),
    .rate_write_value        (rate_write_value),
    .increment               (increment),
    .rate_word               (rate_word),
    .rate_strobe             (rate_strobe_core),
    .angle_valid             (angle_valid),
    .angle_kind              (angle_kind),
    .angle_carrier           (angle_carrier),
    .angle_value             (angle_value)
  );

  // REGISTERS
  logic reg_ack_bus;

  afc_regs u_regs (
    .clk_reg                 (reg_clock),
    .reg_rst_n               (reg_rst_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack_bus),
    .reg_rdata               (reg_rdata),
    .clk_core                (core_clock),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .loop_enable             (loop_enable),
    .prefix_gain             (prefix_gain),
    .pilot_gain              (pilot_gain),
    .rate_gain               (rate_gain),
    .smoothing_shift         (smoothing_shift),
    .increment_write         (increment_write),
    .increment_write_carrier (increment_write_carrier),
    .increment_write_value   (increment_write_value),
    .rate_write              (rate_write),
    .rate_write_value        (rate_write_value),
    .increment               (increment),
    .rate_word               (rate_word),
    .angle_valid             (angle_valid),
    .angle_kind              (angle_kind),
    .angle_carrier           (angle_carrier),
    .angle_value             (angle_value),
    .prefix_valid            (prefix_valid),
    .prefix_carrier          (prefix_carrier),
    .prefix_found            (prefix_found),
    .prefix_offset           (prefix_offset),
    .increment_load          (increment_load),
    .increment_load_carrier  (increment_load_carrier),
    .event_symbol            (event_symbol),
    .event_early             (event_early),
    .event_excess            (event_excess),
    .event_gap               (event_gap),
    .event_drop              (event_drop)
  );

  // OUTPUTS HELD LOW IN SHIFT
  assign fft_valid   = fft_valid_core & ~test_mode;
  assign rate_strobe = rate_strobe_core & ~test_mode;
  assign reg_ack     = reg_ack_bus & ~test_mode;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
