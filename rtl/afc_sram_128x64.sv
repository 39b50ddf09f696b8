// Single-port 128x64 pilot store.
module afc_sram_128x64 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;

  // no access while scan data shifts
  assign chip_enable = enable & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clock),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
