// Register port: handshake bridge from the bus clock and the register file in the core clock.
module afc_regs (
  // BUS
  input  logic         clk_reg,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CORE
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // CONTROL OUTPUTS
  output logic [2:0]   loop_enable,
  output logic [7:0]   prefix_gain,
  output logic [7:0]   pilot_gain,
  output logic [7:0]   rate_gain,
  output logic [3:0]   smoothing_shift,
  output logic         increment_write,
  output logic [1:0]   increment_write_carrier,
  output logic [31:0]  increment_write_value,
  output logic         rate_write,
  output logic [23:0]  rate_write_value,

  // STATUS INPUTS
  input  logic [127:0] increment,
  input  logic [23:0]  rate_word,
  input  logic         angle_valid,
  input  logic [1:0]   angle_kind,
  input  logic [1:0]   angle_carrier,
  input  logic [15:0]  angle_value,
  input  logic         prefix_valid,
  input  logic [1:0]   prefix_carrier,
  input  logic         prefix_found,
  input  logic [4:0]   prefix_offset,
  input  logic         increment_load,
  input  logic [1:0]   increment_load_carrier,
  input  logic [3:0]   event_symbol,
  input  logic [3:0]   event_early,
  input  logic [3:0]   event_excess,
  input  logic [3:0]   event_gap,
  input  logic [3:0]   event_drop
);

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  afc_regs_bridge u_bridge (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  afc_regs_file u_file (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_wdata            (access_wdata),
    .access_rdata            (access_rdata),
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

endmodule
