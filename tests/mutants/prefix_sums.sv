module prefix_sums #(
  parameter int MUTATED_OFFSET = 0,      // offset whose take_both loses its reset, -1 for none
  parameter bit CAUGHT = 0               // offset 2's sum carries sign-off mutant 9 instead
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        rotated_valid,
  input logic [47:0] rotated_data,
  input logic [1:0]  rotated_carrier,
  input logic [1:0]  rotated_sequence,
  input logic        rotated_first,
  input logic        rotated_last,
  input logic        rotated_send,
  input logic        rotated_mark,
  input logic        rotated_fill,
  input logic        rotated_present
);

  afc_prefix #(.PREFIX_OFFSETS(4)) gold (.clk, .rst_n, .scan_en, .rotated_valid, .rotated_data, .rotated_carrier,
    .rotated_sequence, .rotated_first, .rotated_last, .rotated_send, .rotated_mark, .rotated_fill, .rotated_present,
    .prefix_valid (), .prefix_carrier (), .prefix_sequence (), .prefix_found (), .prefix_offset (), .prefix_real (),
    .prefix_imag ());

  // MUTANT SUMS
  // take_both feeds only the offset sums, so the mutant shares every other register with gold.
  logic [3:0]   take_both;
  logic [127:0] sum_real;
  logic [127:0] sum_imag;
  logic [127:0] sum_energy;

  for (genvar offset = 0; offset < 4; offset++) begin : gen_offset
    logic take_next;

    assign take_next = gold.stage3_pair & gold.gen_mask[offset].first_inside & gold.gen_mask[offset].second_inside;

    always_ff @(posedge clk) begin
      if (!rst_n && offset != MUTATED_OFFSET) begin
        take_both[offset] <= 1'b0;
      end else begin
        take_both[offset] <= take_next;
      end
    end

    if (CAUGHT && offset == 2) begin : gen_caught
      afc_prefix_accumulator_caught u_sum (.clk, .rst_n, .scan_en, .enable (gold.sum_enable[offset]),
        .clear (gold.sum_clear), .take_first (gold.take_first[offset]), .take_second (gold.take_second[offset]),
        .take_both (take_both[offset]), .first_real (gold.addend_first_real), .first_imag (gold.addend_first_imag),
        .first_energy (gold.addend_first_energy), .second_real (gold.addend_second_real),
        .second_imag (gold.addend_second_imag), .second_energy (gold.addend_second_energy),
        .both_real (gold.addend_both_real), .both_imag (gold.addend_both_imag), .both_energy (gold.addend_both_energy),
        .sum_real (sum_real[32*offset +: 32]), .sum_imag (sum_imag[32*offset +: 32]),
        .sum_energy (sum_energy[32*offset +: 32]));
    end else begin : gen_plain
      afc_prefix_accumulator u_sum (.clk, .rst_n, .scan_en, .enable (gold.sum_enable[offset]),
        .clear (gold.sum_clear), .take_first (gold.take_first[offset]), .take_second (gold.take_second[offset]),
        .take_both (take_both[offset]), .first_real (gold.addend_first_real), .first_imag (gold.addend_first_imag),
        .first_energy (gold.addend_first_energy), .second_real (gold.addend_second_real),
        .second_imag (gold.addend_second_imag), .second_energy (gold.addend_second_energy),
        .both_real (gold.addend_both_real), .both_imag (gold.addend_both_imag), .both_energy (gold.addend_both_energy),
        .sum_real (sum_real[32*offset +: 32]), .sum_imag (sum_imag[32*offset +: 32]),
        .sum_energy (sum_energy[32*offset +: 32]));
    end
  end

  // CLAIM
  // The search reads the same sums in both.
  logic sums_differ;

  assign sums_differ = {gold.sum_real, gold.sum_imag, gold.sum_energy} != {sum_real, sum_imag, sum_energy};

  always_comb assert (!gold.u_search.select_valid || !sums_differ);

  // INVARIANTS
  // After a reset the sums may differ until the first paired word of the next burst clears them,
  // and no burst can end, nor the search start, before that.
  logic clear_ahead;
  logic search_idle;
  logic after_reset;

  assign clear_ahead = !gold.in_burst || gold.word_count <= 10'd512
                     || gold.stage1_clear || gold.stage2_clear || gold.stage3_clear || gold.sum_clear;
  assign search_idle = !gold.search_start && !gold.burst_end && !gold.stage1_end && !gold.stage2_end && !gold.stage3_end
                     && !gold.u_search.issue_active && !gold.u_search.read_real && !gold.u_search.read_imag
                     && !gold.u_search.operand_valid && !gold.u_search.part_valid && !gold.u_search.pair_valid
                     && !gold.u_search.square_valid && !gold.u_search.score_valid;
  assign after_reset = !gold.in_burst && !gold.stage3_pair && !gold.stage3_clear && gold.take_first == '0
                     && gold.take_second == '0 && gold.take_both == '0 && gold.sum_enable == '0 && !gold.sum_clear
                     && search_idle;

  always_comb begin
    assert (!gold.stage1_clear || gold.stage1_pair);
    assert (!gold.stage2_clear || gold.stage2_pair);
    assert (!gold.stage3_clear || gold.stage3_pair);
    assert (!gold.sum_clear || gold.sum_enable == '1);
    assert (!gold.stage1_clear || !gold.in_burst || gold.word_count <= 10'd513);
    assert (!gold.stage2_clear || !gold.in_burst || gold.word_count <= 10'd514);
    assert (!gold.stage3_clear || !gold.in_burst || gold.word_count <= 10'd515);
    assert (!gold.sum_clear || !gold.in_burst || gold.word_count <= 10'd516);
    assert (!sums_differ || (clear_ahead && search_idle));
    assert (gold.take_both == take_both || after_reset);
  end

endmodule
