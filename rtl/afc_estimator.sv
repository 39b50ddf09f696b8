// Arctangent requests, per-carrier frequency loops and the sampling-rate loop.
module afc_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PREFIX RESULTS
  input  logic         prefix_valid,
  input  logic [1:0]   prefix_carrier,
  input  logic [1:0]   prefix_sequence,
  input  logic         prefix_found,
  input  logic [31:0]  prefix_real,
  input  logic [31:0]  prefix_imag,

  // PILOT RESULTS
  input  logic         pilot_valid,
  input  logic [1:0]   pilot_carrier,
  input  logic [1:0]   pilot_sequence,
  input  logic         pilot_measured,
  input  logic [23:0]  pilot_cpe_real,
  input  logic [23:0]  pilot_cpe_imag,
  input  logic [23:0]  pilot_drift_real,
  input  logic [23:0]  pilot_drift_imag,

  // BURST STARTS
  input  logic         increment_load,
  input  logic [1:0]   increment_load_carrier,
  input  logic [1:0]   increment_load_sequence,

  // CONTROL
  input  logic [2:0]   loop_enable,
  input  logic [7:0]   prefix_gain,
  input  logic [7:0]   pilot_gain,
  input  logic [7:0]   rate_gain,
  input  logic         increment_write,
  input  logic [1:0]   increment_write_carrier,
  input  logic [31:0]  increment_write_value,
  input  logic         rate_write,
  input  logic [23:0]  rate_write_value,

  // OUTPUTS
  output logic [127:0] increment,
  output logic [23:0]  rate_word,
  output logic         rate_strobe,
  output logic         angle_valid,
  output logic [1:0]   angle_kind,
  output logic [1:0]   angle_carrier,
  output logic [15:0]  angle_value
);

  localparam logic [1:0] KIND_PREFIX = 2'd0;
  localparam logic [1:0] KIND_CPE = 2'd1;
  localparam logic [1:0] KIND_DRIFT = 2'd2;

  // largest prefix angle that lets the pilot term through (0.4 subcarrier spacing)
  localparam logic signed [15:0] PREFIX_LIMIT = 16'sd26214;
  localparam logic signed [15:0] SETTLED_LIMIT = 16'sd3277;     // 0.05 subcarrier spacing
  localparam logic [3:0]         SETTLED_BURSTS = 4'd15;

  // CLOCK GATE
  logic gated_clk;
  logic cordic_busy;
  logic state_busy;

  afc_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (state_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // REQUEST QUEUE
  // One slot per source is enough because results of one source are hundreds of cycles apart,
  // and a slot empties within three cycles of being loaded.
  logic        pilot_pending;
  logic        pilot_second;
  logic [1:0]  pilot_slot_carrier;
  logic [1:0]  pilot_slot_sequence;
  logic        pilot_slot_measured;
  logic [23:0] pilot_slot_cpe_real;
  logic [23:0] pilot_slot_cpe_imag;
  logic [23:0] pilot_slot_drift_real;
  logic [23:0] pilot_slot_drift_imag;
  logic        prefix_pending;
  logic [1:0]  prefix_slot_carrier;
  logic [1:0]  prefix_slot_sequence;
  logic        prefix_slot_found;
  logic [31:0] prefix_slot_real;
  logic [31:0] prefix_slot_imag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pilot_pending <= 1'b0;
      pilot_second <= 1'b0;
    end else if (pilot_valid) begin
      pilot_pending <= 1'b1;
      pilot_second <= 1'b0;
    end else if (pilot_pending) begin
      pilot_pending <= !pilot_second;
      pilot_second <= !pilot_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pilot_valid) begin
      pilot_slot_carrier <= pilot_carrier;
      pilot_slot_sequence <= pilot_sequence;
      pilot_slot_measured <= pilot_measured;
      pilot_slot_cpe_real <= pilot_cpe_real;
      pilot_slot_cpe_imag <= pilot_cpe_imag;
      pilot_slot_drift_real <= pilot_drift_real;
      pilot_slot_drift_imag <= pilot_drift_imag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prefix_pending <= 1'b0;
    end else if (prefix_valid) begin
      prefix_pending <= 1'b1;
    end else if (!pilot_pending) begin
      prefix_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prefix_valid) begin
      prefix_slot_carrier <= prefix_carrier;
      prefix_slot_sequence <= prefix_sequence;
      prefix_slot_found <= prefix_found;
      prefix_slot_real <= prefix_real;
      prefix_slot_imag <= prefix_imag;
    end
  end

  // ISSUE, PILOT FIRST
  logic        issue_valid;
  logic [6:0]  issue_tag;
  logic [31:0] issue_real;
  logic [31:0] issue_imag;

  assign issue_valid = pilot_pending | prefix_pending;

  always_comb begin
    if (pilot_pending && !pilot_second) begin
      issue_tag = {KIND_CPE, pilot_slot_carrier, pilot_slot_sequence, pilot_slot_measured};
      issue_real = 32'(signed'(pilot_slot_cpe_real));
      issue_imag = 32'(signed'(pilot_slot_cpe_imag));
    end else if (pilot_pending) begin
      issue_tag = {KIND_DRIFT, pilot_slot_carrier, pilot_slot_sequence, pilot_slot_measured};
      issue_real = 32'(signed'(pilot_slot_drift_real));
      issue_imag = 32'(signed'(pilot_slot_drift_imag));
    end else begin
      issue_tag = {KIND_PREFIX, prefix_slot_carrier, prefix_slot_sequence, prefix_slot_found};
      issue_real = prefix_slot_real;
      issue_imag = prefix_slot_imag;
    end
  end

  // ARCTANGENT
  logic       result_valid;
  logic [6:0] result_tag;
  logic [15:0] result_angle;

  afc_estimator_cordic #(
    .TAG_WIDTH (7)
  ) u_cordic (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_tag    (issue_tag),
    .in_real   (issue_real),
    .in_imag   (issue_imag),
    .busy      (cordic_busy),
    .out_valid (result_valid),
    .out_tag   (result_tag),
    .out_angle (result_angle)
  );

  // A pilot result without a measurement still passes the CORDIC, but its angle is not reported
  assign angle_valid = result_valid && (result_tag[0] || (result_tag[6:5] == KIND_PREFIX));
  assign angle_kind = result_tag[6:5];
  assign angle_carrier = result_tag[4:3];
  assign angle_value = result_angle;

  // PREFIX GATE FOR THE PILOT TERM
  // prefix_usable[c][s] holds for the burst of sequence s whose prefix estimate was found
  // within the limit. A burst start clears its own entry, so an estimate from four bursts
  // earlier is never taken for the current one.
  logic [1:0]  result_kind;
  logic [1:0]  result_carrier;
  logic [1:0]  result_sequence;
  logic        result_flag;
  logic [1:0]  result_sequence_before;
  logic        result_in_limit;
  logic [3:0]  prefix_usable [4];
  logic        pilot_gate;

  assign result_kind = result_tag[6:5];
  assign result_carrier = result_tag[4:3];
  assign result_sequence = result_tag[2:1];
  assign result_flag = result_tag[0];
  assign result_sequence_before = result_sequence - 2'd1;
  assign result_in_limit = (signed'(result_angle) < PREFIX_LIMIT) && (signed'(result_angle) > -PREFIX_LIMIT);
  assign pilot_gate = prefix_usable[result_carrier][result_sequence] && prefix_usable[result_carrier][result_sequence_before];

  for (genvar c = 0; c < 4; c++) begin : gen_usable
    for (genvar s = 0; s < 4; s++) begin : gen_sequence
      logic clear;
      logic record;

      assign clear = increment_load && (increment_load_carrier == c) && (increment_load_sequence == s);
      assign record = result_valid && (result_kind == KIND_PREFIX) && (result_carrier == c) && (result_sequence == s);

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          prefix_usable[c][s] <= 1'b0;
        end else if (clear) begin
          prefix_usable[c][s] <= 1'b0;
        end else if (record) begin
          prefix_usable[c][s] <= result_flag && result_in_limit;
        end
      end
    end
  end

  // SETTLED GATE FOR THE DRIFT TERM
  // Interference between subcarriers during frequency acquisition turns the drift angle
  // randomly, and the smoothed correlations carry it for about eight symbols, so the rate
  // loop takes a carrier's drift only after fifteen prefix estimates in a row within 0.05 spacing.
  logic       result_settled;
  logic [3:0] settled_count [4];

  assign result_settled = (signed'(result_angle) < SETTLED_LIMIT) && (signed'(result_angle) > -SETTLED_LIMIT);

  for (genvar c = 0; c < 4; c++) begin : gen_settled
    logic record;

    assign record = result_valid && (result_kind == KIND_PREFIX) && (result_carrier == c);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        settled_count[c] <= 4'd0;
      end else if (record && !(result_flag && result_settled)) begin
        settled_count[c] <= 4'd0;
      end else if (record && (settled_count[c] != SETTLED_BURSTS)) begin
        settled_count[c] <= settled_count[c] + 4'd1;
      end
    end
  end

  // LOOP FILTER: GAIN PRODUCT
  // The gain multiplies the angle first, and the unit constant follows, which is exact:
  // prefix (g * (a << 6)) >>> 8 = (g * a) >>> 2, CPE (g * a * 57) >>> 8,
  // drift (g * a * 14564) >>> 10 = (g * a * 3641) >>> 8, with 57 = 56 + 1 and 3641 = 65 * 56 + 1.
  logic              term_enable;
  logic [7:0]        term_gain;
  logic              scale_valid [4];
  logic [1:0]        scale_kind [4];
  logic [1:0]        scale_carrier [4];
  logic [1:0]        scale_sequence [4];
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;
  logic signed [24:0] product;
  logic signed [30:0] product_56;
  logic signed [28:0] delta;

  always_comb begin
    case (result_kind)
      KIND_PREFIX: begin
        term_enable = loop_enable[0] && result_flag;
        term_gain = prefix_gain;
      end
      KIND_CPE: begin
        term_enable = loop_enable[1] && result_flag && pilot_gate;
        term_gain = pilot_gain;
      end
      default: begin
        term_enable = loop_enable[2] && result_flag && (settled_count[result_carrier] == SETTLED_BURSTS);
        term_gain = rate_gain;
      end
    endcase
  end

  // A loop switched off drops its terms in flight at every stage, so a CONTROL write stops
  // them whatever stage they have reached.
  logic [3:0] scale_on;

  for (genvar k = 0; k < 4; k++) begin : gen_scale_on
    always_comb begin
      case (scale_kind[k])
        KIND_PREFIX: scale_on[k] = loop_enable[0];
        KIND_CPE: scale_on[k] = loop_enable[1];
        default: scale_on[k] = loop_enable[2];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scale_valid[0] <= 1'b0;
      scale_valid[1] <= 1'b0;
      scale_valid[2] <= 1'b0;
      scale_valid[3] <= 1'b0;
    end else begin
      scale_valid[0] <= result_valid && term_enable;
      scale_valid[1] <= scale_valid[0] && scale_on[0];
      scale_valid[2] <= scale_valid[1] && scale_on[1];
      scale_valid[3] <= scale_valid[2] && scale_on[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    scale_kind[0] <= result_kind;
    scale_carrier[0] <= result_carrier;
    scale_sequence[0] <= result_sequence;
    for (int k = 1; k < 4; k++) begin
      scale_kind[k] <= scale_kind[k-1];
      scale_carrier[k] <= scale_carrier[k-1];
      scale_sequence[k] <= scale_sequence[k-1];
    end
  end

  // two half-gain products, then their sum
  always_ff @(posedge gated_clk) begin
    product_low <= signed'(result_angle) * signed'({1'b0, term_gain[3:0]});
    product_high <= signed'(result_angle) * signed'({1'b0, term_gain[7:4]});
  end

  always_ff @(posedge gated_clk) begin
    product <= 25'(product_low) + (25'(product_high) <<< 4);
  end

  // LOOP FILTER: UNIT CONSTANT
  logic signed [37:0] product_wide;
  logic signed [37:0] product_56_wide;
  logic signed [37:0] drift_sum;
  logic signed [31:0] cpe_sum;
  logic signed [24:0] product_delayed;   // product aligned with product_56

  always_ff @(posedge gated_clk) begin
    product_56 <= (31'(product) <<< 6) - (31'(product) <<< 3);
  end

  always_ff @(posedge gated_clk) begin
    product_delayed <= product;
  end

  assign product_wide = 38'(product_delayed);
  assign product_56_wide = 38'(product_56);
  assign cpe_sum = 32'(product_56) + 32'(product_delayed);
  assign drift_sum = (product_56_wide <<< 6) + product_56_wide + product_wide;

  always_ff @(posedge gated_clk) begin
    case (scale_kind[2])
      KIND_PREFIX: delta <= 29'(product_wide >>> 2);
      KIND_CPE: delta <= 29'(cpe_sum >>> 8);
      default: delta <= 29'(drift_sum >>> 8);
    endcase
  end

  // CARRIER LOOPS
  // A correction from the burst of sequence s waits while the carrier's last loaded burst is
  // still s, and is released by the next load. A release takes effect one cycle after the
  // load, so the loading burst rotates with the value before it. Each loop keeps its own held
  // and released sums, so that clearing its CONTROL bit drops them while the other loop's
  // corrections go on.
  logic        correction_valid;
  logic        correction_prefix;
  logic [1:0]  correction_carrier;
  logic [1:0]  correction_sequence;
  logic [31:0] carrier_increment [4];
  logic [1:0]  carrier_loaded [4];
  logic signed [24:0] prefix_held [4];
  logic signed [24:0] pilot_held [4];
  logic signed [24:0] prefix_apply [4];
  logic signed [24:0] pilot_apply [4];
  logic [3:0]  carrier_apply_valid;

  assign correction_valid = scale_valid[3] && scale_on[3] && (scale_kind[3] != KIND_DRIFT);
  assign correction_prefix = (scale_kind[3] == KIND_PREFIX);
  assign correction_carrier = scale_carrier[3];
  assign correction_sequence = scale_sequence[3];

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    logic               load;
    logic               write;
    logic               arrive;
    logic               hold;
    logic               prefix_arrive;
    logic               pilot_arrive;
    logic signed [24:0] prefix_held_base;
    logic signed [24:0] pilot_held_base;
    logic signed [24:0] prefix_apply_base;
    logic signed [24:0] pilot_apply_base;
    logic signed [24:0] correction;
    logic signed [31:0] prefix_step;
    logic signed [31:0] pilot_step;

    assign load = increment_load && (increment_load_carrier == c);
    assign write = increment_write && (increment_write_carrier == c);
    assign arrive = correction_valid && (correction_carrier == c);
    assign hold = arrive && (carrier_loaded[c] == correction_sequence) && !load;
    assign prefix_arrive = arrive && correction_prefix;
    assign pilot_arrive = arrive && !correction_prefix;
    assign prefix_held_base = load ? 25'sd0 : prefix_held[c];
    assign pilot_held_base = load ? 25'sd0 : pilot_held[c];
    assign prefix_apply_base = (load && loop_enable[0]) ? prefix_held[c] : 25'sd0;
    assign pilot_apply_base = (load && loop_enable[1]) ? pilot_held[c] : 25'sd0;
    assign correction = 25'(delta);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        carrier_loaded[c] <= 2'd3;
        carrier_apply_valid[c] <= 1'b0;
      end else begin
        if (load) begin
          carrier_loaded[c] <= increment_load_sequence;
        end
        carrier_apply_valid[c] <= load || (arrive && !hold);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n || !loop_enable[0]) begin
        prefix_held[c] <= 25'sd0;
        prefix_apply[c] <= 25'sd0;
      end else begin
        prefix_held[c] <= (hold && prefix_arrive) ? prefix_held_base + correction : prefix_held_base;
        prefix_apply[c] <= (prefix_arrive && !hold) ? prefix_apply_base + correction : prefix_apply_base;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n || !loop_enable[1]) begin
        pilot_held[c] <= 25'sd0;
        pilot_apply[c] <= 25'sd0;
      end else begin
        pilot_held[c] <= (hold && pilot_arrive) ? pilot_held_base + correction : pilot_held_base;
        pilot_apply[c] <= (pilot_arrive && !hold) ? pilot_apply_base + correction : pilot_apply_base;
      end
    end

    // a register write wins over a loop update in the same cycle
    assign prefix_step = loop_enable[0] ? 32'(prefix_apply[c]) : 32'sd0;
    assign pilot_step = loop_enable[1] ? 32'(pilot_apply[c]) : 32'sd0;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        carrier_increment[c] <= 32'd0;
      end else if (write) begin
        carrier_increment[c] <= increment_write_value;
      end else if (carrier_apply_valid[c]) begin
        carrier_increment[c] <= carrier_increment[c] - 32'(prefix_step) - 32'(pilot_step);
      end
    end

    assign increment[32*c+31:32*c] = carrier_increment[c];
  end

  // RATE LOOP
  logic               rate_update;
  logic signed [29:0] rate_sum;
  logic [23:0]        rate_next;
  logic [23:0]        rate_current;
  logic               rate_pulse;
  logic               rate_fresh;

  assign rate_update = scale_valid[3] && scale_on[3] && (scale_kind[3] == KIND_DRIFT);
  assign rate_sum = 30'(signed'(rate_current)) + 30'(delta);

  always_comb begin
    if (rate_sum > 30'sd8388607) begin
      rate_next = 24'h7FFFFF;
    end else if (rate_sum < -30'sd8388608) begin
      rate_next = 24'h800000;
    end else begin
      rate_next = rate_sum[23:0];
    end
  end

  // the strobe also presents the cleared word once after reset
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rate_current <= 24'd0;
      rate_pulse <= 1'b0;
      rate_fresh <= 1'b1;
    end else begin
      rate_fresh <= 1'b0;
      if (rate_write) begin
        rate_current <= rate_write_value;
        rate_pulse <= 1'b1;
      end else if (rate_update) begin
        rate_current <= rate_next;
        rate_pulse <= rate_fresh || (rate_next != rate_current);
      end else begin
        rate_pulse <= rate_fresh;
      end
    end
  end

  assign rate_word = rate_current;
  assign rate_strobe = rate_pulse;

  // GATE ENABLE
  // A CONTROL change opens the gate for a cycle, so that a loop switched off while the
  // estimator is idle still drops its held corrections before it can be switched on again.
  logic [2:0] loop_enable_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable_seen <= 3'd0;
    end else begin
      loop_enable_seen <= loop_enable;
    end
  end

  always_comb begin
    state_busy = prefix_valid | pilot_valid | prefix_pending | pilot_pending | cordic_busy;
    state_busy = state_busy | increment_load | increment_write | rate_write;
    state_busy = state_busy | rate_fresh | rate_pulse | (|carrier_apply_valid);
    state_busy = state_busy | (loop_enable != loop_enable_seen);
    for (int k = 0; k < 4; k++) begin
      state_busy = state_busy | scale_valid[k];
    end
  end

endmodule
