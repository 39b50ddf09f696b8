// Register file in the core clock: control, gains and per-carrier status.
module afc_regs_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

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

  // IDENTITY
  // The low byte is the revision, which a metal-only change can set.
  logic [7:0]  revision;
  logic [31:0] identity;

  afc_revision u_revision (
    .revision (revision)
  );

  assign identity = {24'h0AFC00, revision};

  // CLOCK GATE
  logic gated_clk;
  logic file_busy;

  assign file_busy = access_valid | increment_write | rate_write | angle_valid | prefix_valid | increment_load | (|{event_symbol, event_early, event_excess, event_gap, event_drop});

  afc_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (file_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // DECODE
  logic       write_control;
  logic       write_gains;
  logic       write_rate;
  logic       carrier_block;
  logic [1:0] block_carrier;
  logic [2:0] block_register;
  logic       write_increment;

  assign write_control = access_valid && access_write && (access_addr == 12'h004);
  assign write_gains = access_valid && access_write && (access_addr == 12'h008);
  assign write_rate = access_valid && access_write && (access_addr == 12'h00C);
  assign carrier_block = (access_addr[11:7] == 5'b00010) && (access_addr[1:0] == 2'b00);
  assign block_carrier = access_addr[6:5];
  assign block_register = access_addr[4:2];
  assign write_increment = access_valid && access_write && carrier_block && (block_register == 3'd0);

  // CONTROL REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      loop_enable <= 3'b000;
      prefix_gain <= 8'd64;
      pilot_gain <= 8'd32;
      rate_gain <= 8'd16;
      smoothing_shift <= 4'd3;
    end else begin
      if (write_control) begin
        loop_enable <= access_wdata[2:0];
      end
      if (write_gains) begin
        prefix_gain <= access_wdata[7:0];
        pilot_gain <= access_wdata[15:8];
        rate_gain <= access_wdata[23:16];
        smoothing_shift <= access_wdata[27:24];
      end
    end
  end

  // WRITES TO THE LOOPS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      increment_write <= 1'b0;
      rate_write <= 1'b0;
    end else begin
      increment_write <= write_increment;
      rate_write <= write_rate;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_increment) begin
      increment_write_carrier <= block_carrier;
      increment_write_value <= access_wdata;
    end
    if (write_rate) begin
      rate_write_value <= access_wdata[23:0];
    end
  end

  // PER-CARRIER STATUS
  logic [15:0] prefix_angle [4];
  logic        peak_found [4];
  logic [4:0]  peak_offset [4];
  logic [15:0] cpe_angle [4];
  logic [15:0] drift_angle [4];
  logic [15:0] symbol_count [4];
  logic [15:0] burst_count [4];
  logic [7:0]  early_count [4];
  logic [7:0]  excess_count [4];
  logic [7:0]  gap_count [4];
  logic [7:0]  drop_count [4];

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    logic       angle_here;
    logic       burst_here;
    logic       write_errors;
    logic [3:0] clear_errors;   // early, excess, gap, drop

    assign angle_here = angle_valid && (angle_carrier == c);
    assign burst_here = increment_load && (increment_load_carrier == c);
    assign write_errors = access_valid && access_write && carrier_block && (block_register == 3'd4) && (block_carrier == c);

    for (genvar field = 0; field < 4; field++) begin : gen_clear
      assign clear_errors[field] = write_errors && (access_wdata[8*field+:8] != 8'd0);
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        prefix_angle[c] <= 16'd0;
        cpe_angle[c] <= 16'd0;
        drift_angle[c] <= 16'd0;
        peak_found[c] <= 1'b0;
        peak_offset[c] <= 5'd0;
      end else begin
        if (angle_here && (angle_kind == 2'd0)) begin
          prefix_angle[c] <= angle_value;
        end
        if (angle_here && (angle_kind == 2'd1)) begin
          cpe_angle[c] <= angle_value;
        end
        if (angle_here && (angle_kind == 2'd2)) begin
          drift_angle[c] <= angle_value;
        end
        if (prefix_valid && (prefix_carrier == c)) begin
          peak_found[c] <= prefix_found;
          peak_offset[c] <= prefix_offset;
        end
      end
    end

    // saturating counters
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        symbol_count[c] <= 16'd0;
        burst_count[c] <= 16'd0;
        early_count[c] <= 8'd0;
        excess_count[c] <= 8'd0;
        gap_count[c] <= 8'd0;
        drop_count[c] <= 8'd0;
      end else begin
        if (event_symbol[c] && !(&symbol_count[c])) begin
          symbol_count[c] <= symbol_count[c] + 16'd1;
        end
        if (burst_here && !(&burst_count[c])) begin
          burst_count[c] <= burst_count[c] + 16'd1;
        end
        // a write's clear wins over an event in the same cycle
        if (clear_errors[0]) begin
          early_count[c] <= 8'd0;
        end else if (event_early[c] && !(&early_count[c])) begin
          early_count[c] <= early_count[c] + 8'd1;
        end
        if (clear_errors[1]) begin
          excess_count[c] <= 8'd0;
        end else if (event_excess[c] && !(&excess_count[c])) begin
          excess_count[c] <= excess_count[c] + 8'd1;
        end
        if (clear_errors[2]) begin
          gap_count[c] <= 8'd0;
        end else if (event_gap[c] && !(&gap_count[c])) begin
          gap_count[c] <= gap_count[c] + 8'd1;
        end
        if (clear_errors[3]) begin
          drop_count[c] <= 8'd0;
        end else if (event_drop[c] && !(&drop_count[c])) begin
          drop_count[c] <= drop_count[c] + 8'd1;
        end
      end
    end
  end

  // READ
  // Only word-aligned addresses are mapped, and every other address reads 0.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      12'h000: read_value = identity;
      12'h004: read_value = {29'd0, loop_enable};
      12'h008: read_value = {4'd0, smoothing_shift, rate_gain, pilot_gain, prefix_gain};
      12'h00C: read_value = {8'd0, rate_word};
      default: read_value = 32'd0;
    endcase
    if (carrier_block) begin
      case (block_register)
        3'd0: read_value = increment[32*block_carrier+:32];
        3'd1: read_value = {3'd0, peak_offset[block_carrier], 7'd0, peak_found[block_carrier], prefix_angle[block_carrier]};
        3'd2: read_value = {drift_angle[block_carrier], cpe_angle[block_carrier]};
        3'd3: read_value = {burst_count[block_carrier], symbol_count[block_carrier]};
        3'd4: read_value = {drop_count[block_carrier], gap_count[block_carrier], excess_count[block_carrier], early_count[block_carrier]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read data is held, not reset, and changes only with the next access, so the bus side can
  // take it at any time while the acknowledge is up. A write returns 0.
  always_ff @(posedge gated_clk) begin
    if (access_valid) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule
