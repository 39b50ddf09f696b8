// Simulation models of the kit cells and the 256x64 macro, for runs outside sign-off.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule

module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
