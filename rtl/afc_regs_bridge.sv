// Four-phase register handshake between the bus clock and the core clock.
module afc_regs_bridge (
  // BUS SIDE
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Reset behaviour, by phase of the handshake:
  // - rst_reg_n drops request_level and reg_ack. An access that the core has started still
  //   completes, and the core then drops its level once it sees the request low. A master
  //   that still holds reg_req when the reset ends gets the access performed again, which is
  //   harmless because no register has a read side effect.
  // - rst_core_n clears the register file and hides the core level, but the core keeps the
  //   access it has taken, and the request synchronizer keeps following the bus side through
  //   the reset. A request seen acknowledged before the reset acts has already been dropped. One
  //   taken but not yet seen acknowledged is acknowledged after the reset without being taken
  //   again, and one not yet taken is served after the reset. At power-up the kept access
  //   clears during rst_core_n once the bus side's request reads low.
  // - The acknowledge synchronizer reads low during rst_reg_n, so the minimum reset length
  //   must cover the core's round trip to its idle level (a few cycles of either clock).

  // BUS SIDE
  logic        access_level;
  logic        request_level;
  logic        ack_seen;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        start;
  logic        finish;

  afc_sync u_ack_sync (
    .clock    (clk_reg),
    .rst_n    (reg_rst_n),
    .data_in  (access_level),
    .data_out (ack_seen)
  );

  assign start = reg_req && !request_level && !reg_ack && !ack_seen;
  assign finish = request_level && ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request and read data, never reset
  always_ff @(posedge clk_reg) begin
    if (start) begin
      held_addr <= reg_addr;
      held_write <= reg_write;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (finish) begin
      held_rdata <= access_rdata;
    end
  end

  assign reg_rdata = held_rdata;

  // CORE SIDE
  // The core performs an access in the cycle in which the synchronized request is first seen
  // high, so that the acknowledge level rises in the cycle after it. access_valid follows from
  // the synchronized level, and the fields come from a copy that follows the held ones while the
  // synchronized level is low and holds once it is high. The bus side launches the fields with
  // its level, and the constraints bound the fields' path to the copy to half a clk_core period,
  // so the copy has settled at the edge before the synchronized level can rise.
  // access_taken keeps an access that the core has performed through rst_core_n until the bus
  // side drops its request, so the request is not taken again after the reset. It is set one
  // cycle after the access, because a reset that acts in that cycle clears the access's effects
  // before any port shows them (rate_strobe follows a RATE write by one cycle), and the access
  // must then be performed after the reset. access_level, the copy that the bus side reads, is
  // low while the core is in reset, so that reg_ack still rises within its bound or after the
  // reset.
  logic request_seen;
  logic access_done;
  logic access_taken;
  logic taken_next;

  afc_sync u_request_sync (
    .clock    (clk_core),
    .rst_n    (1'b1),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  assign access_valid = core_rst_n && request_seen && !access_taken && !access_done;

  always_comb begin
    if (access_done) begin
      taken_next = 1'b1;
    end else if (!request_seen) begin
      taken_next = 1'b0;
    end else begin
      taken_next = access_taken;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      access_taken <= access_taken && request_seen;
      access_level <= 1'b0;
    end else begin
      access_done <= access_valid;
      access_taken <= taken_next;
      access_level <= taken_next;
    end
  end

  // core copy of the held request, never reset
  always_ff @(posedge clk_core) begin
    if (!request_seen) begin
      access_addr <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

endmodule
