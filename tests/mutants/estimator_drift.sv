module estimator_drift (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic prefix_valid,
  input logic [1:0] prefix_carrier,
  input logic [1:0] prefix_sequence,
  input logic prefix_found,
  input logic [31:0] prefix_real,
  input logic [31:0] prefix_imag,
  input logic [4:0] prefix_offset,
  input logic pilot_valid,
  input logic [1:0] pilot_carrier,
  input logic [1:0] pilot_sequence,
  input logic pilot_measured,
  input logic [23:0] pilot_cpe_real,
  input logic [23:0] pilot_cpe_imag,
  input logic [23:0] pilot_drift_real,
  input logic [23:0] pilot_drift_imag,
  input logic [23:0] other_drift_real,
  input logic [23:0] other_drift_imag,
  input logic increment_load,
  input logic [1:0] increment_load_carrier,
  input logic [1:0] increment_load_sequence,
  input logic access_valid,
  input logic access_write,
  input logic [11:0] access_addr,
  input logic [31:0] access_wdata,
  input logic [3:0] event_symbol,
  input logic [3:0] event_early,
  input logic [3:0] event_excess,
  input logic [3:0] event_gap,
  input logic [3:0] event_drop
);

  // the drift sums may differ only where no measured result carries them
  always_comb assume (!(pilot_valid && pilot_measured)
                      || {other_drift_real, other_drift_imag} == {pilot_drift_real, pilot_drift_imag});

  logic [127:0] increment [2];
  logic [23:0]  rate_word [2];
  logic         rate_strobe [2];
  logic         angle_valid [2];
  logic [1:0]   angle_kind [2];
  logic [1:0]   angle_carrier [2];
  logic [15:0]  angle_value [2];
  logic [31:0]  access_rdata [2];
  logic [2:0]   loop_enable [2];
  logic [7:0]   prefix_gain [2];
  logic [7:0]   pilot_gain [2];
  logic [7:0]   rate_gain [2];
  logic [3:0]   smoothing_shift [2];
  logic         increment_write [2];
  logic [1:0]   increment_write_carrier [2];
  logic [31:0]  increment_write_value [2];
  logic         rate_write [2];
  logic [23:0]  rate_write_value [2];

  afc_estimator gold_estimator (.clk, .rst_n, .scan_en, .prefix_valid, .prefix_carrier, .prefix_sequence, .prefix_found,
    .prefix_real, .prefix_imag, .pilot_valid, .pilot_carrier, .pilot_sequence, .pilot_measured, .pilot_cpe_real,
    .pilot_cpe_imag, .pilot_drift_real, .pilot_drift_imag, .increment_load, .increment_load_carrier,
    .increment_load_sequence, .loop_enable (loop_enable[0]), .prefix_gain (prefix_gain[0]), .pilot_gain (pilot_gain[0]),
    .rate_gain (rate_gain[0]), .increment_write (increment_write[0]), .increment_write_carrier (increment_write_carrier[0]),
    .increment_write_value (increment_write_value[0]), .rate_write (rate_write[0]), .rate_write_value (rate_write_value[0]),
    .increment (increment[0]), .rate_word (rate_word[0]), .rate_strobe (rate_strobe[0]), .angle_valid (angle_valid[0]),
    .angle_kind (angle_kind[0]), .angle_carrier (angle_carrier[0]), .angle_value (angle_value[0]));
  afc_estimator other_estimator (.clk, .rst_n, .scan_en, .prefix_valid, .prefix_carrier, .prefix_sequence, .prefix_found,
    .prefix_real, .prefix_imag, .pilot_valid, .pilot_carrier, .pilot_sequence, .pilot_measured, .pilot_cpe_real,
    .pilot_cpe_imag, .pilot_drift_real (other_drift_real), .pilot_drift_imag (other_drift_imag), .increment_load,
    .increment_load_carrier, .increment_load_sequence, .loop_enable (loop_enable[1]), .prefix_gain (prefix_gain[1]),
    .pilot_gain (pilot_gain[1]), .rate_gain (rate_gain[1]), .increment_write (increment_write[1]),
    .increment_write_carrier (increment_write_carrier[1]), .increment_write_value (increment_write_value[1]),
    .rate_write (rate_write[1]), .rate_write_value (rate_write_value[1]), .increment (increment[1]),
    .rate_word (rate_word[1]), .rate_strobe (rate_strobe[1]), .angle_valid (angle_valid[1]), .angle_kind (angle_kind[1]),
    .angle_carrier (angle_carrier[1]), .angle_value (angle_value[1]));

  for (genvar i = 0; i < 2; i++) begin : gen_file
    afc_regs_file u_file (.clk, .rst_n, .scan_en, .access_valid, .access_write, .access_addr, .access_wdata,
      .access_rdata (access_rdata[i]), .loop_enable (loop_enable[i]), .prefix_gain (prefix_gain[i]),
      .pilot_gain (pilot_gain[i]), .rate_gain (rate_gain[i]), .smoothing_shift (smoothing_shift[i]),
      .increment_write (increment_write[i]), .increment_write_carrier (increment_write_carrier[i]),
      .increment_write_value (increment_write_value[i]), .rate_write (rate_write[i]),
      .rate_write_value (rate_write_value[i]), .increment (increment[i]), .rate_word (rate_word[i]),
      .angle_valid (angle_valid[i]), .angle_kind (angle_kind[i]), .angle_carrier (angle_carrier[i]),
      .angle_value (angle_value[i]), .prefix_valid, .prefix_carrier, .prefix_found, .prefix_offset, .increment_load,
      .increment_load_carrier, .event_symbol, .event_early, .event_excess, .event_gap, .event_drop);
  end

  // CLAIM
  // Everything that leaves the estimator and the register file agrees.
  always_comb assert ({increment[0], rate_word[0], rate_strobe[0], access_rdata[0], loop_enable[0], prefix_gain[0],
                       pilot_gain[0], rate_gain[0], smoothing_shift[0], increment_write[0], increment_write_carrier[0],
                       increment_write_value[0], rate_write[0], rate_write_value[0]}
                      == {increment[1], rate_word[1], rate_strobe[1], access_rdata[1], loop_enable[1], prefix_gain[1],
                       pilot_gain[1], rate_gain[1], smoothing_shift[1], increment_write[1], increment_write_carrier[1],
                       increment_write_value[1], rate_write[1], rate_write_value[1]});

  // INVARIANTS
  // Registers out of the drift data path agree.
  always_comb begin
    assert (gold_estimator.pilot_pending == other_estimator.pilot_pending);
    assert (gold_estimator.pilot_second == other_estimator.pilot_second);
    assert (gold_estimator.pilot_slot_carrier == other_estimator.pilot_slot_carrier);
    assert (gold_estimator.pilot_slot_sequence == other_estimator.pilot_slot_sequence);
    assert (gold_estimator.pilot_slot_measured == other_estimator.pilot_slot_measured);
    assert (gold_estimator.pilot_slot_cpe_real == other_estimator.pilot_slot_cpe_real);
    assert (gold_estimator.pilot_slot_cpe_imag == other_estimator.pilot_slot_cpe_imag);
    assert (gold_estimator.prefix_pending == other_estimator.prefix_pending);
    assert (gold_estimator.prefix_slot_carrier == other_estimator.prefix_slot_carrier);
    assert (gold_estimator.prefix_slot_sequence == other_estimator.prefix_slot_sequence);
    assert (gold_estimator.prefix_slot_found == other_estimator.prefix_slot_found);
    assert (gold_estimator.prefix_slot_real == other_estimator.prefix_slot_real);
    assert (gold_estimator.prefix_slot_imag == other_estimator.prefix_slot_imag);
    assert (gold_estimator.u_cordic.norm_valid == other_estimator.u_cordic.norm_valid);
    assert (gold_estimator.u_cordic.norm_tag == other_estimator.u_cordic.norm_tag);
    assert (gold_estimator.u_cordic.scaled_valid == other_estimator.u_cordic.scaled_valid);
    assert (gold_estimator.u_cordic.scaled_tag == other_estimator.u_cordic.scaled_tag);
    assert (gold_estimator.u_cordic.result_valid == other_estimator.u_cordic.result_valid);
    assert (gold_estimator.u_cordic.result_tag == other_estimator.u_cordic.result_tag);
    assert (gold_estimator.rate_current == other_estimator.rate_current);
    assert (gold_estimator.rate_pulse == other_estimator.rate_pulse);
    assert (gold_estimator.rate_fresh == other_estimator.rate_fresh);
    assert (gold_estimator.carrier_apply_valid == other_estimator.carrier_apply_valid);
    assert (gold_estimator.loop_enable_seen == other_estimator.loop_enable_seen);
    assert (gold_estimator.u_cordic.stage_valid[0] == other_estimator.u_cordic.stage_valid[0]);
    assert (gold_estimator.u_cordic.stage_tag[0] == other_estimator.u_cordic.stage_tag[0]);
    assert (gold_estimator.u_cordic.stage_valid[1] == other_estimator.u_cordic.stage_valid[1]);
    assert (gold_estimator.u_cordic.stage_tag[1] == other_estimator.u_cordic.stage_tag[1]);
    assert (gold_estimator.u_cordic.stage_valid[2] == other_estimator.u_cordic.stage_valid[2]);
    assert (gold_estimator.u_cordic.stage_tag[2] == other_estimator.u_cordic.stage_tag[2]);
    assert (gold_estimator.u_cordic.stage_valid[3] == other_estimator.u_cordic.stage_valid[3]);
    assert (gold_estimator.u_cordic.stage_tag[3] == other_estimator.u_cordic.stage_tag[3]);
    assert (gold_estimator.u_cordic.stage_valid[4] == other_estimator.u_cordic.stage_valid[4]);
    assert (gold_estimator.u_cordic.stage_tag[4] == other_estimator.u_cordic.stage_tag[4]);
    assert (gold_estimator.u_cordic.stage_valid[5] == other_estimator.u_cordic.stage_valid[5]);
    assert (gold_estimator.u_cordic.stage_tag[5] == other_estimator.u_cordic.stage_tag[5]);
    assert (gold_estimator.u_cordic.stage_valid[6] == other_estimator.u_cordic.stage_valid[6]);
    assert (gold_estimator.u_cordic.stage_tag[6] == other_estimator.u_cordic.stage_tag[6]);
    assert (gold_estimator.u_cordic.stage_valid[7] == other_estimator.u_cordic.stage_valid[7]);
    assert (gold_estimator.u_cordic.stage_tag[7] == other_estimator.u_cordic.stage_tag[7]);
    assert (gold_estimator.scale_valid[0] == other_estimator.scale_valid[0]);
    assert (gold_estimator.scale_kind[0] == other_estimator.scale_kind[0]);
    assert (gold_estimator.scale_carrier[0] == other_estimator.scale_carrier[0]);
    assert (gold_estimator.scale_sequence[0] == other_estimator.scale_sequence[0]);
    assert (gold_estimator.scale_valid[1] == other_estimator.scale_valid[1]);
    assert (gold_estimator.scale_kind[1] == other_estimator.scale_kind[1]);
    assert (gold_estimator.scale_carrier[1] == other_estimator.scale_carrier[1]);
    assert (gold_estimator.scale_sequence[1] == other_estimator.scale_sequence[1]);
    assert (gold_estimator.scale_valid[2] == other_estimator.scale_valid[2]);
    assert (gold_estimator.scale_kind[2] == other_estimator.scale_kind[2]);
    assert (gold_estimator.scale_carrier[2] == other_estimator.scale_carrier[2]);
    assert (gold_estimator.scale_sequence[2] == other_estimator.scale_sequence[2]);
    assert (gold_estimator.scale_valid[3] == other_estimator.scale_valid[3]);
    assert (gold_estimator.scale_kind[3] == other_estimator.scale_kind[3]);
    assert (gold_estimator.scale_carrier[3] == other_estimator.scale_carrier[3]);
    assert (gold_estimator.scale_sequence[3] == other_estimator.scale_sequence[3]);
    assert (gold_estimator.settled_count[0] == other_estimator.settled_count[0]);
    assert (gold_estimator.carrier_loaded[0] == other_estimator.carrier_loaded[0]);
    assert (gold_estimator.prefix_held[0] == other_estimator.prefix_held[0]);
    assert (gold_estimator.pilot_held[0] == other_estimator.pilot_held[0]);
    assert (gold_estimator.prefix_apply[0] == other_estimator.prefix_apply[0]);
    assert (gold_estimator.pilot_apply[0] == other_estimator.pilot_apply[0]);
    assert (gold_estimator.carrier_increment[0] == other_estimator.carrier_increment[0]);
    assert (gold_estimator.prefix_usable[0][0] == other_estimator.prefix_usable[0][0]);
    assert (gold_estimator.prefix_usable[0][1] == other_estimator.prefix_usable[0][1]);
    assert (gold_estimator.prefix_usable[0][2] == other_estimator.prefix_usable[0][2]);
    assert (gold_estimator.prefix_usable[0][3] == other_estimator.prefix_usable[0][3]);
    assert (gold_estimator.settled_count[1] == other_estimator.settled_count[1]);
    assert (gold_estimator.carrier_loaded[1] == other_estimator.carrier_loaded[1]);
    assert (gold_estimator.prefix_held[1] == other_estimator.prefix_held[1]);
    assert (gold_estimator.pilot_held[1] == other_estimator.pilot_held[1]);
    assert (gold_estimator.prefix_apply[1] == other_estimator.prefix_apply[1]);
    assert (gold_estimator.pilot_apply[1] == other_estimator.pilot_apply[1]);
    assert (gold_estimator.carrier_increment[1] == other_estimator.carrier_increment[1]);
    assert (gold_estimator.prefix_usable[1][0] == other_estimator.prefix_usable[1][0]);
    assert (gold_estimator.prefix_usable[1][1] == other_estimator.prefix_usable[1][1]);
    assert (gold_estimator.prefix_usable[1][2] == other_estimator.prefix_usable[1][2]);
    assert (gold_estimator.prefix_usable[1][3] == other_estimator.prefix_usable[1][3]);
    assert (gold_estimator.settled_count[2] == other_estimator.settled_count[2]);
    assert (gold_estimator.carrier_loaded[2] == other_estimator.carrier_loaded[2]);
    assert (gold_estimator.prefix_held[2] == other_estimator.prefix_held[2]);
    assert (gold_estimator.pilot_held[2] == other_estimator.pilot_held[2]);
    assert (gold_estimator.prefix_apply[2] == other_estimator.prefix_apply[2]);
    assert (gold_estimator.pilot_apply[2] == other_estimator.pilot_apply[2]);
    assert (gold_estimator.carrier_increment[2] == other_estimator.carrier_increment[2]);
    assert (gold_estimator.prefix_usable[2][0] == other_estimator.prefix_usable[2][0]);
    assert (gold_estimator.prefix_usable[2][1] == other_estimator.prefix_usable[2][1]);
    assert (gold_estimator.prefix_usable[2][2] == other_estimator.prefix_usable[2][2]);
    assert (gold_estimator.prefix_usable[2][3] == other_estimator.prefix_usable[2][3]);
    assert (gold_estimator.settled_count[3] == other_estimator.settled_count[3]);
    assert (gold_estimator.carrier_loaded[3] == other_estimator.carrier_loaded[3]);
    assert (gold_estimator.prefix_held[3] == other_estimator.prefix_held[3]);
    assert (gold_estimator.pilot_held[3] == other_estimator.pilot_held[3]);
    assert (gold_estimator.prefix_apply[3] == other_estimator.prefix_apply[3]);
    assert (gold_estimator.pilot_apply[3] == other_estimator.pilot_apply[3]);
    assert (gold_estimator.carrier_increment[3] == other_estimator.carrier_increment[3]);
    assert (gold_estimator.prefix_usable[3][0] == other_estimator.prefix_usable[3][0]);
    assert (gold_estimator.prefix_usable[3][1] == other_estimator.prefix_usable[3][1]);
    assert (gold_estimator.prefix_usable[3][2] == other_estimator.prefix_usable[3][2]);
    assert (gold_estimator.prefix_usable[3][3] == other_estimator.prefix_usable[3][3]);
    assert (gen_file[0].u_file.access_rdata == gen_file[1].u_file.access_rdata);
    assert (gen_file[0].u_file.increment_write == gen_file[1].u_file.increment_write);
    assert (gen_file[0].u_file.increment_write_carrier == gen_file[1].u_file.increment_write_carrier);
    assert (gen_file[0].u_file.increment_write_value == gen_file[1].u_file.increment_write_value);
    assert (gen_file[0].u_file.loop_enable == gen_file[1].u_file.loop_enable);
    assert (gen_file[0].u_file.pilot_gain == gen_file[1].u_file.pilot_gain);
    assert (gen_file[0].u_file.prefix_gain == gen_file[1].u_file.prefix_gain);
    assert (gen_file[0].u_file.rate_gain == gen_file[1].u_file.rate_gain);
    assert (gen_file[0].u_file.rate_write == gen_file[1].u_file.rate_write);
    assert (gen_file[0].u_file.rate_write_value == gen_file[1].u_file.rate_write_value);
    assert (gen_file[0].u_file.smoothing_shift == gen_file[1].u_file.smoothing_shift);
    assert (gen_file[0].u_file.prefix_angle[0] == gen_file[1].u_file.prefix_angle[0]);
    assert (gen_file[0].u_file.peak_found[0] == gen_file[1].u_file.peak_found[0]);
    assert (gen_file[0].u_file.peak_offset[0] == gen_file[1].u_file.peak_offset[0]);
    assert (gen_file[0].u_file.cpe_angle[0] == gen_file[1].u_file.cpe_angle[0]);
    assert (gen_file[0].u_file.drift_angle[0] == gen_file[1].u_file.drift_angle[0]);
    assert (gen_file[0].u_file.symbol_count[0] == gen_file[1].u_file.symbol_count[0]);
    assert (gen_file[0].u_file.burst_count[0] == gen_file[1].u_file.burst_count[0]);
    assert (gen_file[0].u_file.early_count[0] == gen_file[1].u_file.early_count[0]);
    assert (gen_file[0].u_file.excess_count[0] == gen_file[1].u_file.excess_count[0]);
    assert (gen_file[0].u_file.gap_count[0] == gen_file[1].u_file.gap_count[0]);
    assert (gen_file[0].u_file.drop_count[0] == gen_file[1].u_file.drop_count[0]);
    assert (gen_file[0].u_file.prefix_angle[1] == gen_file[1].u_file.prefix_angle[1]);
    assert (gen_file[0].u_file.peak_found[1] == gen_file[1].u_file.peak_found[1]);
    assert (gen_file[0].u_file.peak_offset[1] == gen_file[1].u_file.peak_offset[1]);
    assert (gen_file[0].u_file.cpe_angle[1] == gen_file[1].u_file.cpe_angle[1]);
    assert (gen_file[0].u_file.drift_angle[1] == gen_file[1].u_file.drift_angle[1]);
    assert (gen_file[0].u_file.symbol_count[1] == gen_file[1].u_file.symbol_count[1]);
    assert (gen_file[0].u_file.burst_count[1] == gen_file[1].u_file.burst_count[1]);
    assert (gen_file[0].u_file.early_count[1] == gen_file[1].u_file.early_count[1]);
    assert (gen_file[0].u_file.excess_count[1] == gen_file[1].u_file.excess_count[1]);
    assert (gen_file[0].u_file.gap_count[1] == gen_file[1].u_file.gap_count[1]);
    assert (gen_file[0].u_file.drop_count[1] == gen_file[1].u_file.drop_count[1]);
    assert (gen_file[0].u_file.prefix_angle[2] == gen_file[1].u_file.prefix_angle[2]);
    assert (gen_file[0].u_file.peak_found[2] == gen_file[1].u_file.peak_found[2]);
    assert (gen_file[0].u_file.peak_offset[2] == gen_file[1].u_file.peak_offset[2]);
    assert (gen_file[0].u_file.cpe_angle[2] == gen_file[1].u_file.cpe_angle[2]);
    assert (gen_file[0].u_file.drift_angle[2] == gen_file[1].u_file.drift_angle[2]);
    assert (gen_file[0].u_file.symbol_count[2] == gen_file[1].u_file.symbol_count[2]);
    assert (gen_file[0].u_file.burst_count[2] == gen_file[1].u_file.burst_count[2]);
    assert (gen_file[0].u_file.early_count[2] == gen_file[1].u_file.early_count[2]);
    assert (gen_file[0].u_file.excess_count[2] == gen_file[1].u_file.excess_count[2]);
    assert (gen_file[0].u_file.gap_count[2] == gen_file[1].u_file.gap_count[2]);
    assert (gen_file[0].u_file.drop_count[2] == gen_file[1].u_file.drop_count[2]);
    assert (gen_file[0].u_file.prefix_angle[3] == gen_file[1].u_file.prefix_angle[3]);
    assert (gen_file[0].u_file.peak_found[3] == gen_file[1].u_file.peak_found[3]);
    assert (gen_file[0].u_file.peak_offset[3] == gen_file[1].u_file.peak_offset[3]);
    assert (gen_file[0].u_file.cpe_angle[3] == gen_file[1].u_file.cpe_angle[3]);
    assert (gen_file[0].u_file.drift_angle[3] == gen_file[1].u_file.drift_angle[3]);
    assert (gen_file[0].u_file.symbol_count[3] == gen_file[1].u_file.symbol_count[3]);
    assert (gen_file[0].u_file.burst_count[3] == gen_file[1].u_file.burst_count[3]);
    assert (gen_file[0].u_file.early_count[3] == gen_file[1].u_file.early_count[3]);
    assert (gen_file[0].u_file.excess_count[3] == gen_file[1].u_file.excess_count[3]);
    assert (gen_file[0].u_file.gap_count[3] == gen_file[1].u_file.gap_count[3]);
    assert (gen_file[0].u_file.drop_count[3] == gen_file[1].u_file.drop_count[3]);
  end

  // A drift angle without a measurement may differ, and nothing takes it.
  localparam logic [1:0] KIND_DRIFT = 2'd2;

  function automatic logic unmeasured_drift(input logic [6:0] tag);
    return tag[6:5] == KIND_DRIFT && !tag[0];
  endfunction

  always_comb begin
    assert ({gold_estimator.pilot_slot_drift_real, gold_estimator.pilot_slot_drift_imag}
            == {other_estimator.pilot_slot_drift_real, other_estimator.pilot_slot_drift_imag}
            || !gold_estimator.pilot_slot_measured);
    assert ({gold_estimator.u_cordic.norm_real, gold_estimator.u_cordic.norm_imag, gold_estimator.u_cordic.norm_shift,
             gold_estimator.u_cordic.norm_zero}
            == {other_estimator.u_cordic.norm_real, other_estimator.u_cordic.norm_imag, other_estimator.u_cordic.norm_shift,
             other_estimator.u_cordic.norm_zero}
            || unmeasured_drift(gold_estimator.u_cordic.norm_tag));
    assert ({gold_estimator.u_cordic.scaled_x, gold_estimator.u_cordic.scaled_y, gold_estimator.u_cordic.scaled_zero}
            == {other_estimator.u_cordic.scaled_x, other_estimator.u_cordic.scaled_y, other_estimator.u_cordic.scaled_zero}
            || unmeasured_drift(gold_estimator.u_cordic.scaled_tag));
    for (int j = 0; j < 8; j++) begin
      assert ({gold_estimator.u_cordic.stage_state[j], gold_estimator.u_cordic.stage_zero[j]}
              == {other_estimator.u_cordic.stage_state[j], other_estimator.u_cordic.stage_zero[j]}
              || unmeasured_drift(gold_estimator.u_cordic.stage_tag[j]));
    end
    assert (gold_estimator.u_cordic.result_angle == other_estimator.u_cordic.result_angle
            || unmeasured_drift(gold_estimator.u_cordic.result_tag));
    assert ({gold_estimator.product_low, gold_estimator.product_high}
            == {other_estimator.product_low, other_estimator.product_high} || !gold_estimator.scale_valid[0]);
    assert (gold_estimator.product == other_estimator.product || !gold_estimator.scale_valid[1]);
    assert ({gold_estimator.product_56, gold_estimator.product_delayed}
            == {other_estimator.product_56, other_estimator.product_delayed} || !gold_estimator.scale_valid[2]);
    assert (gold_estimator.delta == other_estimator.delta || !gold_estimator.scale_valid[3]);
  end

endmodule
